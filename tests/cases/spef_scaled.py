import sys

source, target, resistance_scale, capacitance_scale = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

# VALUES SCALED
# The last field of every line in the *CAP and *RES sections, and each *D_NET total.
section = None
with open(source) as spef, open(target, "w") as output:
    for line in spef:
        fields = line.split()
        if line.startswith("*D_NET") and len(fields) == 3:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * capacitance_scale:g}\n"
        elif line.startswith("*"):
            section = fields[0] if fields else None
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            scale = capacitance_scale if section == "*CAP" else resistance_scale
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * scale:g}"]) + "\n"
        output.write(line)
