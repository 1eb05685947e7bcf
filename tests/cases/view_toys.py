#!/usr/bin/env python3
"""Small abstracts and constraints for the hand-off view checks"""

import argparse
import os

UNITS = 1000
WIDTH = 2048
HEIGHT = 3072
TRACK_PITCH = 64
TRACK_OFFSET = 16
WIRE = 32
SPACING = 32
OPEN = WIRE // 2 + SPACING

# direction, width and spacing of the toy technology, in nm
LAYERS = [
    ("M1", "VERTICAL", 18, 18), ("M2", "HORIZONTAL", 18, 18), ("M3", "VERTICAL", 18, 18),
    ("M4", "HORIZONTAL", 24, 24), ("M5", "VERTICAL", 24, 24), ("M6", "HORIZONTAL", WIRE, SPACING),
    ("M7", "VERTICAL", WIRE, SPACING), ("M8", "HORIZONTAL", 40, 40), ("M9", "VERTICAL", 40, 40),
]


def um(value):
    return f"{value / UNITS:g}"


def rect(layer, xlo, ylo, xhi, yhi):
    return (layer, xlo, ylo, xhi, yhi)


def reserved(extent):
    """Reserved tracks, with the first one of the abutting slice."""
    return list(range(TRACK_OFFSET, extent + TRACK_OFFSET + 1, 4 * TRACK_PITCH))


def strips(extent):
    """Spans between the open bands of the reserved tracks."""
    spans = []
    start = 0
    for track in reserved(extent):
        if track - OPEN > start:
            spans.append((start, track - OPEN))
        start = track + OPEN
    if extent > start:
        spans.append((start, extent))
    return spans


def good_abstract():
    pins = {
        "upd_valid": ("INPUT", "SIGNAL", [rect("M4", 0, 1512, 84, 1536)]),
        "exp_tvalid": ("OUTPUT", "SIGNAL", [rect("M4", WIDTH - 84, 1512, WIDTH, 1536)]),
        "clk_core": ("INPUT", "SIGNAL", [rect("M5", 1020, HEIGHT - 84, 1044, HEIGHT)]),
        "VDD": ("INOUT", "POWER", [rect("M9", 400, 0, 1000, HEIGHT), rect("M8", 0, 800, WIDTH, 1000)]),
        "VSS": ("INOUT", "GROUND", [rect("M9", 1200, 0, 1800, HEIGHT), rect("M8", 0, 2000, WIDTH, 2200)]),
    }
    obstructions = [rect(layer, 0, 0, WIDTH, HEIGHT) for layer in ("M1", "M2", "M3", "M4", "M5")]
    obstructions += [rect("M6", 0, low, WIDTH, high) for low, high in strips(HEIGHT)]
    obstructions += [rect("M7", low, 0, high, HEIGHT) for low, high in strips(WIDTH)]
    return pins, obstructions


def write_abstract(path, pins, obstructions, extra=""):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"  DATABASE MICRONS {UNITS} ;", "END UNITS", "", "MACRO toy", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;"]
    for name, (direction, use, rects) in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, xlo, ylo, xhi, yhi in rects:
            lines += [f"      LAYER {layer} ;", f"        RECT {um(xlo)} {um(ylo)} {um(xhi)} {um(yhi)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, xlo, ylo, xhi, yhi in obstructions:
        lines += [f"    LAYER {layer} ;", f"      RECT {um(xlo)} {um(ylo)} {um(xhi)} {um(yhi)} ;"]
    if extra:
        lines.append(extra)
    lines += ["  END", "END toy", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_technology(path):
    lines = ["VERSION 5.8 ;", "UNITS", f"  DATABASE MICRONS {UNITS} ;", "END UNITS"]
    for name, direction, width, spacing in LAYERS:
        lines += [f"LAYER {name}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;",
                  f"  PITCH {um(2 * width)} ;", f"  WIDTH {um(width)} ;", f"  SPACING {um(spacing)} ;",
                  f"END {name}"]
    lines += ["END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_header(path):
    lines = ["VERSION 5.8 ;", "DESIGN toy ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             f"TRACKS Y {TRACK_OFFSET} DO {HEIGHT // TRACK_PITCH} STEP {TRACK_PITCH} LAYER M6 ;",
             f"TRACKS X {TRACK_OFFSET} DO {WIDTH // TRACK_PITCH} STEP {TRACK_PITCH} LAYER M7 ;",
             "COMPONENTS 0 ;", "END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


PLAIN_SDC = """create_clock -name clk_core -period 1111.0000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 722.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ingress.valid$_DFF_P_/CLK}] [get_ports {upd_valid}]
set_output_delay 445.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {exp_tvalid}]
set_max_delay -ignore_clock_latency\\
    -from [list [get_ports {rst_core_n}]\\
           [get_ports {rst_fabric_n}]] 1111.0000
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} [get_ports {upd_valid}]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = args.folder
    os.makedirs(folder, exist_ok=True)

    # technology and tracks
    write_technology(os.path.join(folder, "abstract_tech.lef"))
    write_header(os.path.join(folder, "abstract.def"))

    # abstract with every rule kept
    pins, obstructions = good_abstract()
    write_abstract(os.path.join(folder, "abstract_good.lef"), pins, obstructions)

    # one M7 obstruction across the fourth reserved track
    track = reserved(WIDTH)[3]
    write_abstract(os.path.join(folder, "abstract_track.lef"), pins,
                   obstructions + [rect("M7", track - 100, 0, track + 100, HEIGHT)])

    # a signal pin on the south side
    south = dict(pins)
    south["upd_data[0]"] = ("INPUT", "SIGNAL", [rect("M5", 1500, 0, 1524, 84)])
    write_abstract(os.path.join(folder, "abstract_south.lef"), south, obstructions)

    # supply pins as edge stubs on M8 only
    stubs = dict(pins)
    stubs["VDD"] = ("INOUT", "POWER", [rect("M8", 0, 800, 40, 1000), rect("M8", WIDTH - 40, 800, WIDTH, 1000)])
    write_abstract(os.path.join(folder, "abstract_stubs.lef"), stubs, obstructions)

    # M3 left open
    write_abstract(os.path.join(folder, "abstract_open.lef"), pins,
                   [entry for entry in obstructions if entry[0] != "M3"])

    # a polygon, which the check does not measure
    write_abstract(os.path.join(folder, "abstract_polygon.lef"), pins, obstructions,
                   extra="    LAYER M7 ;\n      POLYGON 0 0 0.1 0 0.1 0.1 0 0 ;")

    # constraints: plain, with the budget helper, and with a driver's library
    with open(os.path.join(folder, "sdc_plain.sdc"), "w") as handle:
        handle.write(PLAIN_SDC)
    with open(os.path.join(folder, "sdc_helper.sdc"), "w") as handle:
        handle.write(PLAIN_SDC + "source /opt/signoff/sdc.tcl\nset core_clock [at_mean_arrival clk_core]\n"
                     "set_input_delay {*}$core_clock -max 555 [get_ports {time_now[0]}]\n")
    with open(os.path.join(folder, "sdc_library.sdc"), "w") as handle:
        handle.write(PLAIN_SDC.replace("-lib_cell", "-library asap7sc7p5t_INVBUF_LVT_SS_nldm_220122 -lib_cell"))
    print(f"view toys: written in {folder}")


if __name__ == "__main__":
    main()
