#!/usr/bin/env python3
"""Small ASAP7 layouts for the layout checks"""

import argparse
import os

SITE_W = 54
ROW_H = 270
TRACK_PITCH = 64
TRACK_OFFSET = 16
DIE = 20480
CORE_X = 1080
CORE_Y = 1080
ROW_SITES = 340
ROW_COUNT = 60
STACK = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]


def track(index):
    return TRACK_OFFSET + index * TRACK_PITCH


def clear_of_reserved(x):
    """Move a vertical via column off the reserved M7 tracks, every fourth from the first."""
    period = 4 * TRACK_PITCH
    phase = (x - TRACK_OFFSET) % period
    if phase < 40:
        return x + 40 - phase
    if phase > period - 40:
        return x - (phase - (period - 40))
    return x


class Layout:
    def __init__(self, name):
        self.name = name
        self.components = []
        self.nets = {}
        self.special = []
        self.pins = []

    def place(self, inst, master, column, row):
        x = CORE_X + column * SITE_W
        y = CORE_Y + row * ROW_H
        orient = "N" if row % 2 == 0 else "FS"
        self.components.append((inst, master, x, y, orient))
        return x, y

    def connect(self, net, inst, pin, use="SIGNAL"):
        entry = self.nets.setdefault(net, {"pins": [], "routes": [], "use": use})
        entry["pins"].append((inst, pin))

    def route(self, net, text):
        self.nets[net]["routes"].append(text)

    def pin_stack(self, net, x, y):
        """Stack from a pin point, through a short M1 jog where the point lies on a reserved track."""
        column = clear_of_reserved(x)
        if column != x:
            self.route(net, f"M1 ( {x} {y} ) ( {column} {y} )")
        self.stack(net, column, y)
        return column

    def stack(self, net, x, y, top=6):
        for index, via in enumerate(STACK[:top]):
            self.route(net, f"M{index + 1} ( {x} {y} ) {via}")

    def write(self, path, routed=True):
        lines = [
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
            f"DESIGN {self.name} ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {DIE} {DIE} ) ;",
        ]
        for row in range(ROW_COUNT):
            orient = "N" if row % 2 == 0 else "FS"
            lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE_X} {CORE_Y + row * ROW_H} {orient} "
                         f"DO {ROW_SITES} BY 1 STEP {SITE_W} 0 ;")
        for layer in ("M6", "M7"):
            count = DIE // TRACK_PITCH
            lines.append(f"TRACKS X {TRACK_OFFSET} DO {count} STEP {TRACK_PITCH} LAYER {layer} ;")
            lines.append(f"TRACKS Y {TRACK_OFFSET} DO {count} STEP {TRACK_PITCH} LAYER {layer} ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for inst, master, x, y, orient in self.components:
            lines.append(f"- {inst} {master} + PLACED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, direction, use, layer, x, y in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE {use}")
            lines.append(f"  + PORT + LAYER {layer} ( -16 -16 ) ( 16 16 ) + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"SPECIALNETS {len(self.special)} ;")
        for text in self.special:
            lines.append(text)
        lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, entry in self.nets.items():
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in entry["pins"])
            lines.append(f"- {net} {pins} + USE {entry['use']}")
            for index, route in enumerate(entry["routes"] if routed else []):
                lines.append(("  + ROUTED " if index == 0 else "    NEW ") + route)
            lines.append("  ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"layout_toys: wrote {path}")


def padded_row(layout, row, cells, start, gap=1):
    """Place cells along one row with gap free sites between them, filling the gaps."""
    column = start
    for inst, master, width in cells:
        for index in range(gap):
            layout.place(f"fill_{row}_{column + index}", "FILLERxp5_ASAP7_75t_L", column + index, row)
        column += gap
        layout.place(inst, master, column, row)
        column += width
    return column


def gated_branch_nets(layout, variant, trunk, trunk_x, root_y):
    """A clock gate with a buffer below it, so that the net into the gate is a trunk net although it
    also clocks a register."""
    origin = {inst: (x, y) for inst, master, x, y, orient in layout.components}
    gate_x, gate_y = origin["u_gate"]
    reg_x, reg_y = origin["u_reg_1"]
    sink_x, sink_y = origin["u_reg_3"]

    # buffer from the trunk to the gate and u_reg_1
    feed_x, feed_y = layout.place("clkbuf_gate", "BUFx4_ASAP7_75t_L", 170, 20)
    layout.connect(trunk, "clkbuf_gate", "A", "CLOCK")
    layout.route(trunk, f"M7 ( {trunk_x} {root_y + 234} ) ( {trunk_x} {feed_y + 135} )")
    layout.route(trunk, f"M6 ( {trunk_x} {feed_y + 135} ) ( {feed_x + 45} {feed_y + 135} )")
    layout.stack(trunk, feed_x + 45, feed_y + 135)

    # net into the gate, on M6 and M7 between stacks at the pins
    net = "clknet_gate"
    column = track(150)
    layout.connect(net, "clkbuf_gate", "Y", "CLOCK")
    layout.connect(net, "u_gate", "CLK", "CLOCK")
    layout.connect(net, "u_reg_1", "CLK", "CLOCK")
    layout.route(net, f"M1 ( {feed_x + 348} {feed_y + 36} ) ( {feed_x + 348} {feed_y + 234} )")
    layout.stack(net, feed_x + 348, feed_y + 234)
    layout.route(net, f"M6 ( {feed_x + 348} {feed_y + 234} ) ( {column} {feed_y + 234} )")
    layout.route(net, f"M7 ( {column} {feed_y + 234} ) ( {column} {gate_y + 170} )")
    gate_column = layout.pin_stack(net, gate_x + 750, gate_y + 170)
    reg_column = layout.pin_stack(net, reg_x + 108, gate_y + 170)
    layout.route(net, f"M6 ( {reg_column} {gate_y + 170} ) ( {gate_column} {gate_y + 170} )")
    if variant == "gated":
        # a run on M4 between the rows, far from every pin of the net
        layout.route(net, f"M4 ( {column} {gate_y + 1500} ) ( {column} {feed_y - 1000} )")

    # gated clock to the buffer below the gate
    net = "clknet_gated"
    below_x, below_y = layout.place("clkbuf_gated", "BUFx4_ASAP7_75t_L", 200, 16)
    column = track(186)
    layout.connect(net, "u_gate", "GCLK", "CLOCK")
    layout.connect(net, "clkbuf_gated", "A", "CLOCK")
    gate_column = layout.pin_stack(net, gate_x + 945, gate_y + 135)
    layout.route(net, f"M6 ( {gate_column} {gate_y + 135} ) ( {column} {gate_y + 135} )")
    layout.route(net, f"M7 ( {column} {gate_y + 135} ) ( {column} {below_y + 135} )")
    below_column = layout.pin_stack(net, below_x + 45, below_y + 135)
    layout.route(net, f"M6 ( {column} {below_y + 135} ) ( {below_column} {below_y + 135} )")

    # gated leaf net on the lower layers
    net = "clknet_gated_leaf"
    layout.connect(net, "clkbuf_gated", "Y", "CLOCK")
    layout.connect(net, "u_reg_3", "CLK", "CLOCK")
    layout.route(net, f"M3 ( {below_x + 342} {below_y + 234} ) ( {below_x + 342} {sink_y + 135} )")
    layout.route(net, f"M2 ( {sink_x + 108} {sink_y + 135} ) ( {below_x + 342} {sink_y + 135} )")


def clock_toy(variant, gated_branch=True, data_paths=False):
    layout = Layout("fex")
    layout.pins.append(("clk_core", "INPUT", "CLOCK", "M7", track(158), DIE - 16))

    # root and leaf buffers, on even rows so that pins keep their library offsets
    root_x, root_y = layout.place("clkbuf_root", "BUFx4_ASAP7_75t_L", 170, 30)
    leaves = []
    for index, row in enumerate((10, 50)):
        leaves.append(layout.place(f"clkbuf_leaf_{index}", "BUFx4_ASAP7_75t_L", 170, row))
    layout.place("tap_30", "TAPCELL_ASAP7_75t_L", 0, 30)

    # registers and listed cells with one free site each side
    cells = [("u_reg_0", "SDFHx1_ASAP7_75t_L", 25), ("u_inv_0", "INVx1_ASAP7_75t_L", 3),
             ("u_reg_1", "SDFHx1_ASAP7_75t_L", 25), ("u_gate", "ICGx1_ASAP7_75t_L", 18),
             ("u_logic", "AO222x2_ASAP7_75t_L", 12)]
    gap = 0 if variant == "padding" else 1
    padded_row(layout, 12, cells, 100, gap)
    padded_row(layout, 48, [("u_reg_2", "SDFHx1_ASAP7_75t_L", 25),
                            ("u_reg_3", "SDFHx1_ASAP7_75t_L", 25)], 100)

    # root net from the north pin, on M7 down to a stack at the root buffer
    layout.connect("clk_core", "PIN", "clk_core", "CLOCK")
    layout.connect("clk_core", "clkbuf_root", "A", "CLOCK")
    pin_x = track(158)
    layout.route("clk_core", f"M7 ( {pin_x} {DIE - 16} ) ( {pin_x} {root_y + 135} )")
    layout.route("clk_core", f"M6 ( {pin_x} {root_y + 135} ) ( {root_x + 45} {root_y + 135} )")
    layout.route("clk_core", f"M1 ( {root_x + 45} {root_y + 72} ) ( {root_x + 45} {root_y + 198} )")
    layout.stack("clk_core", root_x + 45, root_y + 135)

    # trunk from the root buffer to both leaf buffers
    trunk = "clknet_trunk"
    layout.connect(trunk, "clkbuf_root", "Y", "CLOCK")
    stack_x = root_x + 348
    trunk_x = track(154)
    layout.route(trunk, f"M1 ( {stack_x} {root_y + 36} ) ( {stack_x} {root_y + 234} )")
    layout.stack(trunk, stack_x, root_y + 234)
    layout.route(trunk, f"M6 ( {stack_x} {root_y + 234} ) ( {trunk_x} {root_y + 234} )")
    for index, (leaf_x, leaf_y) in enumerate(leaves):
        layout.connect(trunk, f"clkbuf_leaf_{index}", "A", "CLOCK")
        layout.route(trunk, f"M7 ( {trunk_x} {root_y + 234} ) ( {trunk_x} {leaf_y + 135} )")
        layout.route(trunk, f"M6 ( {trunk_x} {leaf_y + 135} ) ( {leaf_x + 45} {leaf_y + 135} )")
        layout.stack(trunk, leaf_x + 45, leaf_y + 135)
    if variant == "trunk":
        # a detour on M3 far from every pin of the net
        layout.route(trunk, f"M3 ( {trunk_x} {root_y + 234} ) ( {trunk_x} {root_y + 4000} )")

    # leaf nets on the lower layers
    sinks = {0: [("u_reg_0", "CLK"), ("u_reg_1", "CLK"), ("u_gate", "CLK")],
             1: [("u_reg_2", "CLK"), ("u_reg_3", "CLK")]}
    if gated_branch:
        sinks = {0: [("u_reg_0", "CLK")], 1: [("u_reg_2", "CLK")]}
        gated_branch_nets(layout, variant, trunk, trunk_x, root_y)
    drivers = {0: ("clkbuf_leaf_0", "Y"), 1: ("clkbuf_leaf_1", "Y")}
    if variant == "skewed":
        # a chain of buffers ahead of the second leaf cluster
        previous = ("clkbuf_leaf_1", "Y")
        for number in range(12):
            layout.place(f"clkbuf_delay_{number}", "BUFx2_ASAP7_75t_L", 200 + 8 * number, 46)
            layout.connect(f"clknet_delay_{number}", *previous, "CLOCK")
            layout.connect(f"clknet_delay_{number}", f"clkbuf_delay_{number}", "A", "CLOCK")
            previous = (f"clkbuf_delay_{number}", "Y")
        drivers[1] = previous
    for index, (leaf_x, leaf_y) in enumerate(leaves):
        net = f"clknet_leaf_{index}"
        layout.connect(net, *drivers[index], "CLOCK")
        for inst, pin in sinks[index]:
            layout.connect(net, inst, pin, "CLOCK")
        sink_y = CORE_Y + (12 if index == 0 else 48) * ROW_H + 135
        layout.route(net, f"M3 ( {leaf_x + 342} {leaf_y + 234} ) ( {leaf_x + 342} {sink_y} )")
        layout.route(net, f"M2 ( {CORE_X + 100 * SITE_W} {sink_y} ) ( {leaf_x + 342} {sink_y} )")

    # fabric clock with one buffer and one register
    layout.pins.append(("clk_fabric", "INPUT", "CLOCK", "M7", track(170), DIE - 16))
    fabric_x, fabric_y = layout.place("clkbuf_fabric", "BUFx4_ASAP7_75t_L", 230, 40)
    padded_row(layout, 40, [("u_reg_fabric", "SDFHx1_ASAP7_75t_L", 25)], 250)
    layout.connect("clk_fabric", "PIN", "clk_fabric", "CLOCK")
    layout.connect("clk_fabric", "clkbuf_fabric", "A", "CLOCK")
    layout.route("clk_fabric", f"M7 ( {track(170)} {DIE - 16} ) ( {track(170)} {fabric_y + 135} )")
    layout.route("clk_fabric", f"M6 ( {track(170)} {fabric_y + 135} ) ( {fabric_x + 45} {fabric_y + 135} )")
    layout.stack("clk_fabric", fabric_x + 45, fabric_y + 135)
    layout.connect("clknet_fabric", "clkbuf_fabric", "Y", "CLOCK")
    layout.connect("clknet_fabric", "u_reg_fabric", "CLK", "CLOCK")
    layout.route("clknet_fabric", f"M2 ( {fabric_x + 348} {fabric_y + 234} ) ( {CORE_X + 251 * SITE_W} {fabric_y + 234} )")

    # a signal net on M7, one track off a reserved one unless the variant moves it on
    signal_x = track(100 if variant == "track" else 101)
    layout.connect("u_logic_y", "u_logic", "Y")
    layout.connect("u_logic_y", "u_inv_0", "A")
    layout.route("u_logic_y", f"M7 ( {signal_x} {CORE_Y + 2000} ) ( {signal_x} {CORE_Y + 6000} )")

    # data paths both ways between the two leaf clusters, for the skew of register pairs
    if data_paths:
        layout.connect("u_data_0", "u_reg_0", "QN")
        layout.connect("u_data_0", "u_reg_2", "D")
        layout.connect("u_data_2", "u_reg_2", "QN")
        layout.connect("u_data_2", "u_reg_0", "D")

    # one-track power straps between reserved tracks
    layout.special.append(f"- VDD + USE POWER\n  + ROUTED M7 32 + SHAPE STRIPE ( {track(2)} {CORE_Y} ) "
                          f"( * {CORE_Y + ROW_COUNT * ROW_H} )\n  ;")
    layout.special.append(f"- VSS + USE GROUND\n  + ROUTED M6 32 + SHAPE STRIPE ( {CORE_X} {track(6)} ) "
                          f"( {CORE_X + ROW_SITES * SITE_W} * )\n  ;")
    return layout


def utilization_toy(variant):
    layout = Layout("fex")
    width = {"SDFHx1_ASAP7_75t_L": 25, "AO222x2_ASAP7_75t_L": 12, "INVx1_ASAP7_75t_L": 3,
             "BUFx4_ASAP7_75t_L": 7, "TAPCELL_ASAP7_75t_L": 2}

    # taps and tree buffers, which the figure leaves out
    for row in range(ROW_COUNT):
        layout.place(f"TAP_{row}", "TAPCELL_ASAP7_75t_L", 0, row)
    layout.place("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_L", 10, 0)
    layout.place("hold1", "BUFx4_ASAP7_75t_L", 20, 0)

    # logic rows: half of the sites, or nearly all in the dense variant
    rows = 44 if variant == "dense" else 30
    for row in range(1, rows + 1):
        column = 4
        index = 0
        for master in ("SDFHx1_ASAP7_75t_L", "AO222x2_ASAP7_75t_L", "INVx1_ASAP7_75t_L") * 30:
            if column + width[master] > ROW_SITES - 4 or index > 19:
                break
            layout.place(f"u_cell_{row}_{index}", master, column, row)
            column += width[master] + 1
            index += 1
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for variant in ("good", "trunk", "gated", "track", "padding"):
        clock_toy(variant).write(os.path.join(args.folder, f"rules_{variant}.def"))
    # The clock check extracts routed layouts, whose wires here do not reach the pins, so its
    # layouts are written unrouted.
    clock_toy("good", gated_branch=False, data_paths=True).write(os.path.join(args.folder, "clock_good.def"),
                                                                 routed=False)
    clock_toy("skewed", gated_branch=False, data_paths=True).write(os.path.join(args.folder, "clock_skewed.def"),
                                                                   routed=False)
    sdc = os.path.join(args.folder, "clock.sdc")
    with open(sdc, "w") as handle:
        handle.write("create_clock -name clk_core -period 1111 [get_ports clk_core]\n"
                     "create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]\n")
    print(f"layout_toys: wrote {sdc}")
    for variant in ("good", "dense"):
        utilization_toy(variant).write(os.path.join(args.folder, f"utilization_{variant}.def"))


if __name__ == "__main__":
    main()
