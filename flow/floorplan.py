# ============================================================================
# floorplan.py
# Binds block RAMs and multipliers to unit sites
# ============================================================================
import re

# Column strips
# Cameras follow their data pins along the top side (camera 1 leftmost).
# Engines 0 and 1 sit beside channel A on the left edge, engines 2 and 3
# beside channel B on the right edge, the track manager between them.
camera_strips = {1: (2, 32, 15), 0: (33, 63, 56), 3: (64, 94, 77), 2: (95, 124, 101)}
engine_strips = {0: (2, 26, 14), 1: (27, 50, 38), 2: (67, 95, 81), 3: (96, 124, 110)}
manager_strip = (51, 66, 58)

# Unit groups, in binding order
# Multiplier rows are Y 10, 34 and 58, block RAM rows Y 22, 46, 70 and 82.
# Each group is a label, a cell name pattern, a cell type, the column that
# its sites are taken nearest to, and its site pools as (row, first X, last X),
# filled in order.
groups = []

for camera, (left, right, pins) in camera_strips.items():
    prefix = r"g_camera\[%d\]\.u_capture\." % camera
    groups.append(("camera %d capture" % camera, prefix, "DP16KD", pins, [(22, left, right)]))

for engine, (left, right, centre) in engine_strips.items():
    prefix = r"g_engine\[%d\]\.u_engine\." % engine
    groups += [
        ("engine %d lane 0" % engine, prefix + r"(lane0|level_setup)\.", "MULT18X18D", centre,
         [(34, left, right), (58, left, right)]),
        ("engine %d lane 1" % engine, prefix + r"(lane1|update_solve)\.", "MULT18X18D", centre,
         [(58, left, right), (34, left, right)]),
        ("engine %d lane 0" % engine, prefix + r"lane0\.", "DP16KD", centre,
         [(46, left, right), (70, left, right)]),
        ("engine %d lane 1" % engine, prefix + r"lane1\.", "DP16KD", centre,
         [(70, left, right), (82, left, right)]),
    ]

# The event FIFO is read by the track manager, whose logic the placer puts
# near the bottom rows, so its block RAMs take row 82 ahead of the manager's
# own tables. The head copy then sits beside the manager's event decode.
left, right, centre = manager_strip
groups += [
    ("event mux", r"u_event_mux\.", "DP16KD", centre, [(82, left - 8, right + 8), (70, left, right)]),
    ("track manager", r"u_track_manager\.", "DP16KD", centre,
     [(70, left, right), (46, left, right), (82, left, right)]),
]

groups += [
    ("channel A", r"u_channel_a\.", "DP16KD", 4, [(46, 2, 26), (70, 2, 26)]),
    ("channel B", r"u_channel_b\.", "DP16KD", 120, [(46, 96, 124), (22, 96, 124), (70, 96, 124)]),
    ("track packer", r"u_track_packer\.", "DP16KD", 112, [(82, 96, 124), (70, 96, 124)]),
    ("register bus", r"u_reg_bus\.", "DP16KD", 112, [(82, 96, 124), (70, 96, 124)]),
]

# The count memory of each camera's statistics takes a site of row 22
# ahead of its detector. Its read-modify-write logic then stays with the
# camera, and the detector moves one more line RAM, with little logic of its
# own, to row 46.
for camera, (left, right, pins) in camera_strips.items():
    prefix = r"g_camera\[%d\]\.u_stats\." % camera
    groups.append(("camera %d stats" % camera, prefix, "DP16KD", pins,
                   [(22, left, right), (46, left, right), (46, left - 12, right + 12)]))

for camera, (left, right, pins) in camera_strips.items():
    prefix = r"g_camera\[%d\]\.u_harris\." % camera
    groups += [
        ("camera %d harris" % camera, prefix, "MULT18X18D", pins, [(10, left, right)]),
        ("camera %d harris" % camera, prefix, "DP16KD", pins,
         [(22, left, right), (46, left, right), (46, left - 12, right + 12)]),
    ]

# Pyramid builders and FIFOs of cameras 0 and 1 feed channel A, those of
# cameras 2 and 3 channel B, so they are kept at the channel's edge.
for camera, (left, right, centre) in {0: (2, 26, 8), 1: (2, 26, 8), 2: (96, 124, 118),
                                      3: (96, 124, 118)}.items():
    prefix = r"g_camera\[%d\]\.u_pyramid(_fifo)?\." % camera
    rows = (70, 82, 46) if camera < 2 else (46, 70, 82)
    groups.append(("camera %d pyramid" % camera, prefix, "DP16KD", centre,
                   [(row, left, right) for row in rows]))

# Image FIFOs
# The usb side of each image FIFO feeds the host bridge, which sits with the
# track packer by the FT601 pins at the lower right, so the FIFOs take row 82
# left of the packer. Their order follows the cameras' pin order, so that
# the pix write nets do not cross.
for camera, centre in {1: 90, 0: 94, 3: 99, 2: 104}.items():
    prefix = r"g_camera\[%d\]\.u_image_fifo\." % camera
    groups.append(("camera %d image FIFO" % camera, prefix, "DP16KD", centre,
                   [(82, 84, 106), (70, 84, 106)]))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Free sites by type and position
sites = {"DP16KD": {}, "MULT18X18D": {}}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in sites and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        sites[kind][(location.x, location.y)] = bel

cells = {"DP16KD": [], "MULT18X18D": []}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in cells and not cell.bel:
        cells[kind].append(name)
for kind in cells:
    cells[kind].sort(key=natural_key)

# Binding
bound = set()
print("floorplan: %-20s %-10s %5s %5s %6s  rows" % ("group", "type", "cells", "sites", "margin"))
for label, pattern, kind, column, pools in groups:
    members = [name for name in cells[kind] if name not in bound and re.match(pattern, name)]
    if not members:
        raise RuntimeError("floorplan: no %s cells match %s (%s)" % (kind, pattern, label))

    free = []
    for row, first, last in pools:
        row_sites = [(x, row) for (x, y) in sites[kind]
                     if y == row and first <= x <= last and (x, row) not in free]
        free += sorted(row_sites, key=lambda site: (abs(site[0] - column), site[0]))
    if len(free) < len(members):
        raise RuntimeError("floorplan: %s needs %d %s sites, its pools hold %d"
                           % (label, len(members), kind, len(free)))

    used_rows = {}
    for name, site in zip(members, free):
        ctx.bindBel(sites[kind].pop(site), ctx.cells[name], STRENGTH_USER)
        bound.add(name)
        used_rows[site[1]] = used_rows.get(site[1], 0) + 1
    print("floorplan: %-20s %-10s %5d %5d %6d  %s" % (
        label, kind, len(members), len(free), len(free) - len(members),
        " ".join("Y%d:%d" % item for item in sorted(used_rows.items()))))

# Every block RAM and multiplier must belong to a group, so a netlist that
# gains one fails here rather than leaving it to the placer.
loose = [name for kind in cells for name in cells[kind] if name not in bound]
if loose:
    raise RuntimeError("floorplan: %d cells in no group, first %s" % (len(loose), loose[0]))
print("floorplan: %d block RAMs and %d multipliers bound" % (len(cells["DP16KD"]), len(cells["MULT18X18D"])))

# Core reset stages
# A stage register has two clk_core legs: the release of the domain reset
# from its chain near X 76, Y 88 into the stage, and the stage output
# through the unit's LSR inverter to every flip-flop of the unit. The placer
# leaves the register anywhere along the domain reset, up to 181 tiles from
# the far flip-flops. Each stage is bound on the way from the chain to its
# unit's inverter, where the two legs are about equally long.
core_stages = {
    0: (24, 64),     # engine 0
    1: (45, 53),     # engine 1
    2: (87, 45),     # engine 2
    3: (118, 66),    # engine 3
    4: (44, 87),     # track manager
    5: (34, 52),     # channel A
    6: (100, 46),    # channel B
    7: (72, 91),     # event FIFO read side and close merge
    8: (62, 82),     # track packer
}

registers = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        registers.setdefault((location.x, location.y), []).append(bel)

stages = {}
for name, cell in ctx.cells:
    match = re.match(r"g_core_reset\[(\d+)\]\.u_stage\.", name)
    if match and str(cell.type) == "TRELLIS_FF":
        stages.setdefault(int(match.group(1)), []).append(name)

for branch, (x, y) in sorted(core_stages.items()):
    stage = stages.get(branch, [])
    if len(stage) != 1:
        raise RuntimeError("floorplan: core reset stage %d has %d registers" % (branch, len(stage)))
    free = [site for site in registers if registers[site]]
    site = min(free, key=lambda site: (abs(site[0] - x) + abs(site[1] - y), site))
    ctx.bindBel(registers[site].pop(0), ctx.cells[stage[0]], STRENGTH_USER)
    print("floorplan: core reset stage %d at X %d, Y %d" % (branch, site[0], site[1]))
