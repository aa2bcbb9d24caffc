#!/usr/bin/env python3
import re
import sys

source, target, name = sys.argv[1:4]
text = open(source).read()


def add_inverter(text, input_net, output_net):
    inverter = ("  INVx2_ASAP7_75t_R damage_inverter (\n"
                f"    .A({input_net} ),\n"
                f"    .Y({output_net})\n"
                "  );\n")
    text = re.sub(r"^(\s*)wire ", lambda match: f"{match.group(1)}wire damage_inverted;\n{match.group(1)}wire ",
                  text, count=1, flags=re.M)
    return re.sub(r"^endmodule", lambda match: inverter + "endmodule", text, count=1, flags=re.M)


# OUTPUT PORT
# output=PORT inverts the port behind its driver, a difference that rests on paired registers only.
if name.startswith("output="):
    port = name[len("output="):]
    driver = re.search(r"\.(Y|L|H|QN)\(" + re.escape(port) + r"\)", text)
    if not driver:
        sys.exit(f"no cell output drives {port} in {source}")
    text = text[:driver.start()] + f".{driver.group(1)}(damage_inverted)" + text[driver.end():]
    text = add_inverter(text, "damage_inverted", port)
    open(target, "w").write(text)
    print(f"{port}: driver inverted in {target}")
    sys.exit(0)

# REGISTER AND ITS DATA PIN
instance = re.search(r"^\s*S?DFF?\w+\s+\\" + re.escape(name) + r"\S*\s+\((.*?)\);", text, re.M | re.S)
if not instance:
    sys.exit(f"no register {name} in {source}")
data = re.search(r"\.D\(([^()]*?)\s*\)", instance.group(1))
if not data:
    sys.exit(f"register {name} has no D pin")

# INVERTED DATA
pins = instance.group(1)
damaged_pins = pins[:data.start()] + ".D(damage_inverted)" + pins[data.end():]
text = text[:instance.start(1)] + damaged_pins + text[instance.end(1):]
text = add_inverter(text, data.group(1), "damage_inverted")

open(target, "w").write(text)
print(f"{name}: D pin {data.group(1)} inverted in {target}")
