# ----------------------------------------------------------------------
# floorplan_geometry.py
# Macro slots, channels and blockages from the data flow
# ----------------------------------------------------------------------

import math

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap_up(value, step, offset=0.0):
    return round(math.ceil(round((value - offset) / step, 6)) * step + offset, 3)


def snap_down(value, step, offset=0.0):
    return round(math.floor(round((value - offset) / step, 6)) * step + offset, 3)


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = (round(v, 3) for v in (x0, y0, x1, y1))

    def __repr__(self):
        return f"{self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f}"

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    def grown(self, margin):
        return Box(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1


def plan(settings, delay_size, capture_size):
    """Places the macro slots of one revision.

    Rows of the delay block are named A to D from the south. A and C face
    north, B and D face south, so that A and B share the lower channel and
    C and D the upper one. Capture banks face south into the lag lanes.
    """
    width = settings["DIE_WIDTH"]
    height = settings["DIE_HEIGHT"]
    core = Box(settings["CORE_MARGIN_X"], settings["CORE_MARGIN_Y"],
               width - settings["CORE_MARGIN_X"], height - settings["CORE_MARGIN_Y"])
    halo = settings["MACRO_HALO"]
    grid = settings["MACRO_GRID_Y"]
    grid_offset = settings["MACRO_GRID_OFFSET"]

    # Revision B lowers every macro by a whole number of grid steps, at
    # most the height that it cuts, so that the delay block keeps its shape.
    cut = settings["FRAME_HEIGHT"] - height
    drop = snap_down(cut, grid) if cut > 0 else 0.0

    def top_on_grid(least_top):
        return snap_up(least_top, grid, grid_offset)

    delay_w, delay_h = delay_size
    capture_w, capture_h = capture_size

    # delay block, two columns by four rows, above the south band
    west = snap_up(core.x0 + settings["WEST_BAND"] + halo, SITE_WIDTH)
    column_x = [west, snap_up(west + delay_w + settings["DELAY_COLUMN_GAP"], SITE_WIDTH)]
    lowest = settings["PIN_FREE_SOUTH"] + halo
    tops = {}
    tops["A"] = top_on_grid(lowest + delay_h)
    tops["B"] = top_on_grid(tops["A"] + settings["DELAY_CHANNEL"] + delay_h)
    tops["C"] = top_on_grid(tops["B"] + settings["DELAY_PAIR_GAP"] + delay_h)
    tops["D"] = top_on_grid(tops["C"] + settings["DELAY_CHANNEL"] + delay_h)
    faces = {"A": "N", "B": "S", "C": "N", "D": "S"}

    # delay line k by stream: streams 0 to 3 in the upper pair, 4 to 7 in
    # the lower one, so that each stream sits level with its ingress pins
    slot_of_stream = {0: ("D", 0), 1: ("C", 0), 2: ("D", 1), 3: ("C", 1),
                      4: ("B", 0), 5: ("A", 0), 6: ("B", 1), 7: ("A", 1)}
    slots = {}
    for stream, (row, column) in slot_of_stream.items():
        top = tops[row] - drop
        slots[("delay", stream)] = {
            "box": Box(column_x[column], top - delay_h, column_x[column] + delay_w, top),
            "face": faces[row], "row": row, "column": column}

    # capture banks in the north corners, about CAPTURE_NORTH_GAP below the edge
    capture_top = snap_down(height - settings["CAPTURE_NORTH_GAP"] - grid_offset, grid) + grid_offset
    east = snap_down(core.x1 - halo - capture_w, SITE_WIDTH)
    for bank, x in ((0, west), (1, east)):
        slots[("capture", bank)] = {
            "box": Box(x, capture_top - capture_h, x + capture_w, capture_top),
            "face": "S", "row": "N", "column": bank}

    box = {key: value["box"] for key, value in slots.items()}
    block_west = column_x[0]
    block_east = column_x[1] + delay_w
    lower = Box(block_west, tops["A"] - drop + halo, block_east, tops["B"] - drop - delay_h - halo)
    upper = Box(block_west, tops["C"] - drop + halo, block_east, tops["D"] - drop - delay_h - halo)
    channels = {"lower": {"box": lower, "streams": [4, 5, 6, 7]},
                "upper": {"box": upper, "streams": [0, 1, 2, 3]}}

    blockages = []
    # the rows between the pin-less sides of the two pairs
    gap = Box(block_west - halo, tops["B"] - drop + halo, block_east + halo, tops["C"] - drop - delay_h - halo)
    if gap.height > 0:
        blockages.append(("hard", gap, "pair_gap"))
    # slots between the two columns carry only wires
    for row in "ABCD":
        top = tops[row] - drop
        blockages.append(("soft", Box(column_x[0] + delay_w + halo, top - delay_h, column_x[1] - halo, top),
                          f"column_gap_{row}"))
    # north of the capture banks, and between them, only wires
    nw, ne = box[("capture", 0)], box[("capture", 1)]
    blockages.append(("soft", Box(nw.x1 + halo, nw.y0, ne.x0 - halo, core.y1), "capture_gap"))
    for name, bank in (("capture_north_0", nw), ("capture_north_1", ne)):
        if core.y1 - (bank.y1 + halo) > 0:
            blockages.append(("soft", Box(bank.x0 - halo, bank.y1 + halo, bank.x1 + halo, core.y1), name))

    result = {"core": core, "die": Box(0, 0, width, height), "slots": slots, "channels": channels,
              "blockages": blockages, "drop": drop, "cut": cut,
              "north_field_centre": round((nw.x1 + ne.x0) / 2, 3),
              "delay_block": Box(block_west, tops["A"] - drop - delay_h, block_east, tops["D"] - drop)}
    check_plan(result, settings)
    return result


def check_plan(result, settings):
    core = result["core"]
    halo = settings["MACRO_HALO"]
    boxes = [slot["box"] for slot in result["slots"].values()]
    for index, one in enumerate(boxes):
        if one.x0 < core.x0 or one.y0 < core.y0 or one.x1 > core.x1 or one.y1 > core.y1:
            raise SystemExit(f"macro slot {one} leaves the core {core}")
        for other in boxes[index + 1:]:
            if one.grown(halo).overlaps(other.grown(halo)) and one.grown(halo - 1e-3).overlaps(other):
                raise SystemExit(f"macro slots {one} and {other} overlap within their halos")
    south = settings["PIN_FREE_SOUTH"] - result["cut"]
    for one in boxes:
        if one.y0 - halo < south - 1e-6:
            raise SystemExit(f"macro slot {one} reaches into the south band")
    for name, channel in result["channels"].items():
        if channel["box"].height + 2 * halo < settings["DELAY_CHANNEL"] - 1e-6:
            raise SystemExit(f"{name} channel is narrower than DELAY_CHANNEL")
