# GDS view read back in KLayout, against the LEF view of the same folder
#
# klayout -zz -r flow/views_check.py -rd view_dir=... -rd design=... -rd layer_file=... -rd results=...

import os
import re

import pya

settings = globals()
view_dir = settings["view_dir"]
design = settings["design"]
gds_file = os.path.join(view_dir, design + ".gds")
lef_file = os.path.join(view_dir, design + ".lef")
output = open(settings["results"], "w")


def record(*fields):
    output.write("\t".join(str(field) for field in fields) + "\n")
    output.flush()


def fail(text):
    record("view", design + ".gds", "KLayout", "fail", text)


# Layer names from the platform's layer properties, where a name reads like "19 / 0 M1 drawing"
names = {}
with open(settings["layer_file"]) as layers:
    for name, source in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>(\d+/\d+)@", layers.read()):
        names[tuple(int(number) for number in source.split("/"))] = name

# LEF outline and pins, read as text because KLayout would want the technology LEF as well
lef_size = None
lef_pins = {}
if os.path.exists(lef_file):
    pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                lef_size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                lef_pins[pin] = set()
            elif words[0] == "LAYER" and pin is not None:
                lef_pins[pin].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

layout = pya.Layout()
try:
    if not os.path.exists(gds_file):
        raise RuntimeError(gds_file + " does not exist")
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise RuntimeError("top cells are " + (", ".join(tops) or "none") + ", not " + design)
except RuntimeError as error:
    fail(str(error).splitlines()[0])
else:
    top = layout.cell(design)
    box = top.dbbox()
    record("gds_size", "%.3f" % box.width(), "%.3f" % box.height())
    problems = []
    if box.left != 0 or box.bottom != 0:
        problems.append("outline starts at (%.3f, %.3f)" % (box.left, box.bottom))

    # Every metal from M1 to M9 is drawn
    present = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add(names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype)))
    layer_list = sorted(name for name in present if name.startswith("M") or name.startswith("V"))
    missing = ["M%d" % level for level in range(1, 10) if "M%d" % level not in present]
    if missing:
        problems.append("no drawing on " + ", ".join(missing))

    # Pin labels in the top cell against the LEF pins and their layers
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        layer = names.get((info.layer, 0), str(info.layer))
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text.string, set()).add(layer)
    if not lef_pins:
        problems.append("no LEF pins to compare the labels with")
    else:
        unlabelled = sorted(set(lef_pins) - set(labels))
        extra = sorted(set(labels) - set(lef_pins))
        wrong_layer = sorted(name for name in lef_pins if name in labels and not labels[name] & lef_pins[name])
        if unlabelled:
            problems.append("%d LEF pins without a label, such as %s" % (len(unlabelled), unlabelled[0]))
        if extra:
            problems.append("%d labels that are no LEF pin, such as %s" % (len(extra), extra[0]))
        if wrong_layer:
            problems.append("%d labels on another layer than the LEF pin, such as %s" % (len(wrong_layer), wrong_layer[0]))

    if lef_size is None:
        problems.append("no SIZE in the LEF to compare the outline with")
    elif abs(box.width() - lef_size[0]) > 0.0005 or abs(box.height() - lef_size[1]) > 0.0005:
        problems.append("outline %.3f x %.3f um, LEF SIZE %.3f x %.3f um" % (box.width(), box.height(), *lef_size))

    if problems:
        fail("; ".join(problems))
    else:
        record("view", design + ".gds", "KLayout", "ok",
               "top cell %s, %.3f x %.3f um as the LEF, %d labels on the LEF pins, layers %s"
               % (design, box.width(), box.height(), len(labels), " ".join(layer_list)))

record("done")
output.close()
