import math
from dataclasses import dataclass

import numpy as np

from coffeeberry_model import (Coefficients, FIELD_FRACTIONS, POSITIONS, CHANNELS, ROWS, split_coordinate, wrap32)


@dataclass
class Scanner:
    source_radius: float = 595.0       # mm, source to rotation axis
    source_detector: float = 1085.6    # mm, source to detector arc
    channel_angle: float = 1.2334e-3   # rad per channel
    row_pitch: float = 1.0950          # mm at the detector
    voxel: float = 0.5                 # mm, column pitch in x and y
    plane: float = 0.5                 # mm, lane pitch in z

    def focal_offsets(self):
        """Tangential and axial focal-spot offsets of the four positions (mm).

        A source shift s moves the image of the rotation axis by s (D - R) / R on the
        detector, so quarter-channel and quarter-row shifts each way give positions half
        a channel and half a row apart.
        """
        lever = self.source_radius / (self.source_detector - self.source_radius)
        tangential = 0.25 * self.source_detector * self.channel_angle * lever
        axial = 0.25 * self.row_pitch * lever
        return [(-tangential, -axial), (tangential, -axial), (-tangential, axial), (tangential, axial)]


@dataclass
class Tile:
    centre_x: float   # mm
    centre_y: float   # mm
    plane_z: float    # mm, lane 0
    view_angle: float  # rad
    source_z: float = 0.0


def project(scanner, tile, tangential, axial, x, y):
    """Exact channel u and row of lane 0 and row step per lane, on the nominal detector."""
    beta = tile.view_angle
    direction = np.array([-math.cos(beta), -math.sin(beta)])
    across = np.array([-math.sin(beta), math.cos(beta)])
    nominal = -scanner.source_radius * direction
    source = nominal + tangential * across
    source_z = tile.source_z + axial
    px = tile.centre_x + (x - 7.5) * scanner.voxel
    py = tile.centre_y + (y - 7.5) * scanner.voxel
    a = source - nominal
    bx = px - source[0]
    by = py - source[1]
    ab = a[0] * bx + a[1] * by
    bb = bx * bx + by * by
    aa = a[0] * a[0] + a[1] * a[1]
    t = (-ab + np.sqrt(ab * ab - bb * (aa - scanner.source_detector ** 2))) / bb
    hx = source[0] + t * bx - nominal[0]
    hy = source[1] + t * by - nominal[1]
    gamma = np.arctan2(hx * across[0] + hy * across[1], hx * direction[0] + hy * direction[1])
    u = gamma / scanner.channel_angle
    v0 = (source_z + t * (tile.plane_z - source_z) - tile.source_z) / scanner.row_pitch
    dv = t * scanner.plane / scanner.row_pitch
    return u, v0, dv


def quadratic_fit(values, x, y):
    """Least squares over the tile, about its centre, returned for x and y from 0."""
    xc = x - 7.5
    yc = y - 7.5
    basis = np.stack([np.ones_like(xc), xc, yc, xc * xc, xc * yc, yc * yc], axis=1)
    a, bx, by, bxx, bxy, byy = np.linalg.lstsq(basis, values, rcond=None)[0]
    c0 = a - 7.5 * bx - 7.5 * by + 56.25 * bxx + 56.25 * bxy + 56.25 * byy
    cx = bx - 15.0 * bxx - 7.5 * bxy
    cy = by - 15.0 * byy - 7.5 * bxy
    return np.array([c0, cx, cy, bxx, bxy, byy])


def polynomial(coefficients, x, y):
    c0, cx, cy, cxx, cxy, cyy = coefficients
    return c0 + cx * x + cy * y + cxx * x * x + cxy * x * y + cyy * y * y


def quantise(coefficients):
    return Coefficients(*[int(round(value * (1 << fraction))) for value, fraction in zip(coefficients, FIELD_FRACTIONS)])


@dataclass
class FitReport:
    fit_error: float        # largest |fitted - exact| over columns, lanes and functions
    evaluated_error: float  # the same for the quantised coefficients as the slice evaluates them
    rows_used: int          # floor(max) + 1 - floor(min) over lanes and columns
    channels_used: int


def fit_position(scanner, tile, tangential, axial, lanes):
    """Returns (u, v0, dv) coefficient sets relative to the window corner, and a FitReport."""
    grid = np.arange(16, dtype=float)
    x, y = np.meshgrid(grid, grid, indexing="ij")
    x = x.ravel()
    y = y.ravel()
    u, v0, dv = project(scanner, tile, tangential, axial, x, y)
    corner_channel = math.floor(u.min())
    corner_row = math.floor(v0.min())
    u = u - corner_channel
    v0 = v0 - corner_row
    fits = [quadratic_fit(values, x, y) for values in (u, v0, dv)]
    sets = [quantise(fit) for fit in fits]
    fit_error = 0.0
    evaluated_error = 0.0
    exact_u = u
    fitted_u = polynomial(fits[0], x, y)
    evaluated_u = np.array([sets[0].evaluate(int(i), int(j)) for i, j in zip(x, y)]) / 2.0 ** 24
    fit_error = max(fit_error, np.abs(fitted_u - exact_u).max())
    evaluated_error = max(evaluated_error, np.abs(evaluated_u - exact_u).max())
    evaluated_v0 = np.array([sets[1].evaluate(int(i), int(j)) for i, j in zip(x, y)], dtype=np.int64)
    evaluated_dv = np.array([sets[2].evaluate(int(i), int(j)) for i, j in zip(x, y)], dtype=np.int64)
    top = -1e9
    for lane in range(lanes):
        exact_v = v0 + lane * dv
        fitted_v = polynomial(fits[1], x, y) + lane * polynomial(fits[2], x, y)
        evaluated_v = np.array([wrap32(int(a + lane * b)) for a, b in zip(evaluated_v0, evaluated_dv)]) / 2.0 ** 24
        fit_error = max(fit_error, np.abs(fitted_v - exact_v).max())
        evaluated_error = max(evaluated_error, np.abs(evaluated_v - exact_v).max())
        top = max(top, exact_v.max())
    report = FitReport(fit_error, evaluated_error, math.floor(top) + 1, math.floor(u.max()) + 2)
    return tuple(sets), report


def view_geometry(scanner, tile, lanes):
    """Coefficients of the four positions and the worst fit over them."""
    positions = []
    worst = FitReport(0.0, 0.0, 0, 0)
    for tangential, axial in scanner.focal_offsets():
        sets, report = fit_position(scanner, tile, tangential, axial, lanes)
        positions.append(sets)
        worst = FitReport(max(worst.fit_error, report.fit_error), max(worst.evaluated_error, report.evaluated_error),
                          max(worst.rows_used, report.rows_used), max(worst.channels_used, report.channels_used))
    if worst.rows_used > ROWS - 1 or worst.channels_used > CHANNELS:
        raise ValueError(f"tile does not fit the window: {worst}")
    if worst.fit_error >= 1.0 / 1024 or worst.evaluated_error >= 1.0 / 512:
        raise ValueError(f"geometry outside the error budget: {worst}")
    return positions, worst


def row_step_range(scanner, reach):
    """Smallest and largest dv of voxels up to reach (mm) from the rotation axis, over a turn."""
    scale = scanner.source_detector * scanner.plane / scanner.row_pitch
    return scale / (scanner.source_radius + reach), scale / (scanner.source_radius - reach)


def linear_sets(u0, du_dx, du_dy, v0, dv, dv0_dx=0.0, dv0_dy=0.0):
    """Hand-made geometry of one position: exact steps with no curvature."""
    return (Coefficients.from_real(u0, du_dx, du_dy), Coefficients.from_real(v0, dv0_dx, dv0_dy), Coefficients.from_real(dv))


def integer_coordinates(sets, x, y, lanes):
    """Channel and lane rows of one column, as the slice rounds them."""
    s_u = sets[0].evaluate(x, y)
    s_v0 = sets[1].evaluate(x, y)
    s_dv = sets[2].evaluate(x, y)
    channel = split_coordinate(s_u)[0]
    rows = [split_coordinate(wrap32(s_v0 + lane * s_dv))[0] for lane in range(lanes)]
    return channel, rows


if __name__ == "__main__":
    scanner = Scanner()
    worst = 0.0
    worst_evaluated = 0.0
    reach = 0.0
    for index in range(64):
        angle = 2 * math.pi * index / 64
        radius = 20.0 + 3.0 * (index % 24)
        tile = Tile(radius * math.cos(1.7 * index), radius * math.sin(1.7 * index), -12.0 + 0.37 * (index % 40), angle)
        positions, report = view_geometry(scanner, tile, 8)
        worst = max(worst, report.fit_error)
        worst_evaluated = max(worst_evaluated, report.evaluated_error)
        corner = math.hypot(abs(tile.centre_x) + 7.5 * scanner.voxel, abs(tile.centre_y) + 7.5 * scanner.voxel)
        reach = max(reach, corner)
    print(f"fit error {worst:.3e} ({worst * 1024:.3f} of 1/1024), evaluated error {worst_evaluated:.3e} ({worst_evaluated * 512:.3f} of 1/512)")

    # row steps over the field of view
    smallest, largest = row_step_range(scanner, reach)
    print(f"field of view {reach:.1f} mm: dv {smallest:.3f} to {largest:.3f} at {scanner.plane} mm planes")
    print(f"dv below 0.5 somewhere under {0.5 * scanner.plane / smallest:.3f} mm planes, "
          f"everywhere under {0.5 * scanner.plane / largest:.3f} mm")
