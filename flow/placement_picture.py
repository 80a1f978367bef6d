# ============================================================================
# placement_picture.py : placed cells of a DEF coloured by unit
# ============================================================================

import re

import pya

# Units by instance path, the first match wins. Cells of no unit (port and
# repair buffers, clock tree, resets, glue) are grey.
UNITS = [
    ("lane 0",             r"^g_lane\[0\]\.",                   0x1f77b4),
    ("lane 1",             r"^g_lane\[1\]\.",                   0x2ca02c),
    ("lane 2",             r"^g_lane\[2\]\.",                   0x9467bd),
    ("lane 3",             r"^g_lane\[3\]\.",                   0x17becf),
    ("lane 4",             r"^g_lane\[4\]\.",                   0x7f7f00),
    ("hash unit",          r"^u_hash_(unit|gate)\.",            0xd62728),
    ("nonce filter",       r"^u_nonce_filter\.",                0x8c564b),
    ("install staging",    r"^u_install_stage\.",               0xe377c2),
    ("handshake control",  r"^u_handshake_ctrl\.",              0xff7f0e),
    ("scheduler",          r"^u_session_scheduler\.",           0xffd000),
    ("streams",            r"^u_stream_(rx|tx)\.",              0xbcbd22),
    ("entropy",            r"^u_entropy_fifo\.",                0x5c3c92),
    ("register interface", r"^u_(ahb_bridge|register_file)\.", 0x0b2a6f),
    ("spare cells",        r"^spare_",                          0x000000),
    ("other cells",        r"",                                 0xb4b4b4),
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MACRO_LAYER  = 100
FENCE_LAYER  = 101
DIE_LAYER    = 102
LEGEND_LAYER = 103

# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

sizes = {}
blocks = set()
for lef in lef_files.split():
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

text = open(def_file).read()


def section(name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("placement")
unit_layers = [layout.layer(index, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(MACRO_LAYER, 0)
fence_layer = layout.layer(FENCE_LAYER, 0)
die_layer = layout.layer(DIE_LAYER, 0)
legend_layer = layout.layer(LEGEND_LAYER, 0)
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]

counts = [0] * len(UNITS)
macros = 0
unplaced = 0
for statement in section("COMPONENTS").split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
    if not found:
        continue
    name, master, rest = found.groups()
    name = name.replace("\\", "")
    where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
    if where is None or PHYSICAL_ONLY.match(master):
        unplaced += where is None
        continue
    if master not in sizes:
        raise SystemExit("placement_picture: no LEF size for %s" % master)
    x, y = int(where.group(1)), int(where.group(2))
    width, height = (round(value * units_per_um) for value in sizes[master])
    if where.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if master in blocks:
        top.shapes(macro_layer).insert(box)
        macros += 1
        continue
    for index, pattern in enumerate(patterns):
        if pattern.search(name):
            top.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
            break

for region in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section("REGIONS")):
    corners = [int(value) for value in re.findall(r"-?\d+", region.group(2))]
    for index in range(0, len(corners), 4):
        top.shapes(fence_layer).insert(pya.Box(*corners[index:index + 4]))
top.shapes(die_layer).insert(pya.Box(*die))
if sum(counts) == 0:
    raise SystemExit("placement_picture: %s holds no placed cell" % def_file)

# Legend east of the die, for the units that have cells
shown = [index for index, count in enumerate(counts) if count > 0]
step = (die[3] - die[1]) / (len(UNITS) + 1)
swatch = round(step * 0.6)
legend_x = die[2] + round(step)
for row, index in enumerate(shown):
    y = die[3] - round((row + 1) * step)
    top.shapes(unit_layers[index]).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    top.shapes(legend_layer).insert(pya.Text("%s (%d)" % (UNITS[index][0], counts[index]), legend_x + round(1.5 * swatch), y + swatch // 2))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "%.3f" % (step * 0.4 / units_per_um))
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_number, colour, filled, line_width, line_style=0):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % layer_number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if filled else 1
    node.width = line_width
    node.line_style = line_style
    view.insert_layer(view.end_layers(), node)


for index, (_, _, colour) in enumerate(UNITS):
    add_layer(index, colour, True, 0)
add_layer(MACRO_LAYER, 0x202020, False, 2)
add_layer(FENCE_LAYER, 0x000000, False, 1, 2)
add_layer(DIE_LAYER, 0x000000, False, 1)
add_layer(LEGEND_LAYER, 0x000000, False, 1)

# Texts have no extent, so the legend's width is given.
margin = step / 2
frame = pya.DBox(die[0] - margin, die[1] - margin, legend_x + 9 * step, die[3] + margin) * layout.dbu
width = int(globals().get("image_width", "2400"))
view.max_hier()
view.zoom_box(frame)
view.save_image(out_file, width, round(width * frame.height() / frame.width()))

for index in shown:
    print("placement_picture: %-20s %7d cells" % (UNITS[index][0], counts[index]))
print("placement_picture: %d macros, %d components without a location" % (macros, unplaced))
