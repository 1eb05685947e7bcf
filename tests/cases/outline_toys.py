#!/usr/bin/env python3
"""Small layouts for the outline rule of the abstract check"""

import argparse
import os

from view_toys import HEIGHT, TRACK_OFFSET, TRACK_PITCH, UNITS, WIDTH, good_abstract, rect, write_abstract

# the VDD M5 strap starts on the south edge, or this far past it
PAST = 10

VIAS = """VIAS 2 ;
    - via4_5_toy + RECT M4 ( -24 -12 ) ( 24 12 ) + RECT V4 ( -12 -12 ) ( 12 12 ) + RECT M5 ( -12 -24 ) ( 12 24 ) ;
    - via8_9_toy + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 80 80
      + ENCLOSURE 20 20 0 20 + ROWCOL 1 3 ;
END VIAS"""

PINS = """PINS 5 ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1524 ) N ;
    - exp_tvalid + NET exp_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 2006 1524 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1032 3030 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -300 -1536 ) ( 300 1536 )
        + FIXED ( 700 1536 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -300 -1536 ) ( 300 1536 )
        + FIXED ( 1500 1536 ) N ;
END PINS"""

NETS = """NETS 2 ;
    - upd_valid ( PIN upd_valid ) + USE SIGNAL
      + ROUTED M4 ( 42 1524 ) ( 600 * ) via4_5_toy
      NEW M5 ( 600 1524 ) ( * 2000 )
      NEW M5 ( 600 2000 ) RECT ( -12 -12 12 40 ) ;
    - clk_core ( PIN clk_core ) + USE CLOCK
      + ROUTED M5 ( 1032 3030 ) ( * 2600 ) ;
END NETS"""


def special_nets(south):
    return f"""SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 600 + SHAPE STRIPE ( 700 0 ) ( 700 {HEIGHT} )
      NEW M8 200 + SHAPE STRIPE ( 0 900 ) ( {WIDTH} 900 )
      NEW M8 200 + SHAPE STRIPE ( 700 900 ) via8_9_toy
      NEW M5 120 + SHAPE STRIPE ( 260 {south} ) ( 260 {HEIGHT} ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 600 + SHAPE STRIPE ( 1500 0 ) ( 1500 {HEIGHT} )
      NEW M8 200 + SHAPE STRIPE ( 0 2100 ) ( {WIDTH} 2100 )
      NEW M8 200 + SHAPE STRIPE ( 1500 2100 ) via8_9_toy ;
END SPECIALNETS"""


def write_layout(path, south):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN toy ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             f"TRACKS Y {TRACK_OFFSET} DO {HEIGHT // TRACK_PITCH} STEP {TRACK_PITCH} LAYER M6 ;",
             f"TRACKS X {TRACK_OFFSET} DO {WIDTH // TRACK_PITCH} STEP {TRACK_PITCH} LAYER M7 ;",
             VIAS, "COMPONENTS 0 ;", "END COMPONENTS", PINS, special_nets(south), NETS, "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = args.folder
    os.makedirs(folder, exist_ok=True)

    # layout of the good abstract, every shape inside
    write_layout(os.path.join(folder, "abstract_layout.def"), 0)

    # the same layout with the VDD M5 strap past the south edge
    write_layout(os.path.join(folder, "outline_south.def"), -PAST)

    # the good abstract with the VDD M9 pin past the south edge
    pins, obstructions = good_abstract()
    direction, use, rects = pins["VDD"]
    pins["VDD"] = (direction, use, [rect("M9", 400, -PAST, 1000, HEIGHT)] + rects[1:])
    write_abstract(os.path.join(folder, "outline_south.lef"), pins, obstructions)

    # a layout that ends in the middle of its nets
    with open(os.path.join(folder, "abstract_layout.def")) as handle:
        text = handle.read()
    with open(os.path.join(folder, "outline_cut.def"), "w") as handle:
        handle.write(text[:text.index("\nNETS 2 ;") + 1])
    print(f"outline toys: written in {folder}")


if __name__ == "__main__":
    main()
