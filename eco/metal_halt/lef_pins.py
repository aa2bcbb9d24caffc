"""Compares the PIN sections of two LEF abstracts, or writes a copy of one with a pin moved (--damage)."""
import re
import sys


def pins(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"(?ms)^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text):
        found[match.group(1)] = " ".join(match.group(2).split())
    return found


def main(argv):
    if argv[0] == "--damage":
        source, target = argv[1:3]
        text = open(source).read()
        match = re.search(r"(?m)^(\s*RECT\s+)(\S+)", text[text.index("PIN "):])
        start = text.index("PIN ") + match.start(2)
        value = float(match.group(2)) + 0.036
        text = text[:start] + f"{value:.3f}" + text[start + len(match.group(2)):]
        open(target, "w").write(text)
        return 0
    base, other = pins(argv[0]), pins(argv[1])
    if not base:
        print(f"FAIL lef_pins: no PIN section read from {argv[0]}")
        return 1
    differing = sorted(name for name in set(base) | set(other) if base.get(name) != other.get(name))
    if differing:
        print(f"FAIL lef_pins: {len(differing)} of {len(base)} pins differ, first {differing[:5]}")
        return 1
    print(f"PASS lef_pins: {len(base)} pins equal to {argv[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
