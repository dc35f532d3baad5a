import re
import sys

# Plants one fault in a copy of a standalone SDC: late_arrival moves the
# late clk arrival 20 ps later, and dropped_delay removes the -max input
# delay of frame_mark.
fault, source, target = sys.argv[1:4]
text = open(source).read()

if fault == "late_arrival":
    text, count = re.subn(r"^set clk_late ([\d.]+)$", lambda match: f"set clk_late {float(match[1]) + 20:.2f}", text, flags=re.M)
elif fault == "dropped_delay":
    text, count = re.subn(r"^set_input_delay -clock clk -max .*\[get_ports frame_mark\]\n", "", text, flags=re.M)
else:
    sys.exit(f"unknown fault {fault}")

if count != 1:
    sys.exit(f"{fault}: {source} has {count} lines to change, not one")
with open(target, "w") as handle:
    handle.write(text)
print(f"{fault}: wrote {target}")
