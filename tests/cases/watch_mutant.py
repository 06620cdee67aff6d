import sys

table, name, source_root, target_root = sys.argv[1:5]

# ONE LINE CHANGED
# The table gives the run that must catch the mutant, the file, the line number, the frozen line
# and its mutant. A frozen line that is not where the table says fails the run.
for row in open(table):
    fields = row.rstrip("\n").split("\t")
    if fields[0] != name:
        continue
    run, path, number, frozen, mutant = fields[1], fields[2], int(fields[3]), fields[4], fields[5]
    lines = open(f"{source_root}/{path}").read().split("\n")
    if lines[number - 1] != frozen:
        sys.exit(f"{name}: line {number} of {path} is not the frozen line")
    lines[number - 1] = mutant
    open(f"{target_root}/{path}", "w").write("\n".join(lines))
    print(run)
    break
else:
    sys.exit(f"{name}: not in {table}")
