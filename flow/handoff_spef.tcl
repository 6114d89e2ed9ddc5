# Parasitics of the final database at one corner, for the hand-off
set out $::env(OUT)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
read_db $out/final.odb

# cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# corner rules
# The platform's rules hold one nominal corner, taken as the typical one.
# For the slow and fast corners each value is scaled by the mean ratio of
# the kit's maximum or minimum tables to its nominal ones, for the same
# layer, table and column. The kit's tables are not used directly, because
# its nominal ones give about three times the platform's capacitance.
set rules $platform/rcx_patterns.rules
if {$corner ne "typ"} {
    set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
    set bound [dict get {slow max fast min} $corner]
    set rules $handoff/rcx_${design}_$corner.rules
    puts [exec python3 -c {
import re, sys

def tables(path):
    rows, key = {}, None
    for line in open(path):
        header = re.match(r"Metal (\d+) (\w+)(?: (\d+))?\s*$", line)
        if header:
            key = header.groups()
        elif key and len(line.split()) == 4 and re.match(r"[0-9.]", line):
            rows.setdefault(key, []).append([float(field) for field in line.split()])
    return rows

def mean_ratios(nominal, bound):
    ratios = {}
    for key, rows in nominal.items():
        for row, other in zip(rows, bound.get(key, [])):
            for column, (low, high) in enumerate(zip(row, other)):
                if low > 0:
                    for level in (key, key[:2], key[:1]):
                        ratios.setdefault((level, column), []).append(high / low)
    return {key: sum(values) / len(values) for key, values in ratios.items()}

ratios = mean_ratios(tables(sys.argv[1]), tables(sys.argv[2]))

def ratio(key, column):
    for level in (key, key[:2], key[:1]):
        if (level, column) in ratios:
            return ratios[(level, column)]
    return 1.0

key, scaled = None, []
for line in open(sys.argv[3]):
    header = re.match(r"Metal (\d+) (\w+)(?: (\d+))?\s*$", line)
    if header:
        key = header.groups()
    elif key and len(line.split()) == 4 and re.match(r"[0-9.]", line):
        fields = [float(field) for field in line.split()]
        line = " ".join("%g" % (value * ratio(key, column)) for column, value in enumerate(fields)) + "\n"
    scaled.append(line)
open(sys.argv[4], "w").writelines(scaled)
summary = ["Metal%s R %.3f C %.3f" % (layer, ratio((layer,), 3), ratio((layer,), 2)) for layer in sorted({key[0] for key, column in ratios})]
print("corner ratios: " + ", ".join(summary))
} $kit_rules.nom.magic.rules $kit_rules.$bound.magic.rules $platform/rcx_patterns.rules $rules]
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $handoff/${design}_$corner.spef
