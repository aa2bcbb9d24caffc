Halt on frame error in metal only
=================================

These files made the halt on frame error of release 1.3 as a metal-only change of release 1.2's
routed base: the patch of the RTL, model, bench and vectors (``halt.patch``), the digest of the
routed base that the change starts from (``halt_start.sha256``, checked by ``check_digest.py``),
the layout stage that rewires 28 spare cells (``metal_halt.tcl``), the check that the changed
abstract keeps the base's pins (``lef_pins.py``) and the sign-off configuration of the changed
base (``coffeeberry_halt.toml``).

The base revision now carries the halt in its RTL and is laid out again, so the build no longer
uses them. They run at commit 2b01dad, whose ``make halt-finish`` and ``make halt-TARGET`` build
and check the changed base from this folder's files under their earlier paths.
