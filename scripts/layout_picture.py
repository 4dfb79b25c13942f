#!/usr/bin/env python3
"""Pictures of a placed layout: units in colour, then placement density and estimated congestion
around each bank group. Usage: layout_picture.py LAYOUT.def PICTURE.png"""

import os
import subprocess
import sys
import tempfile

LEFS = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
        "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_128x64"]
LIMIT_BYTES = 200_000

LOAD = """
foreach name {{{lefs}}} {{ read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$name.lef }}
read_def {layout}
gui::show "source {views}" false
"""

# Runs inside the viewer. The eight largest units get the eight highlight colours.
VIEWS = """
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

set block [ord::get_db_block]
set counts {{}}
foreach inst [$block getInsts] {{
    if {{[regexp {{^([^./]+)[./]}} [$inst getName] -> unit]}} {{ dict incr counts $unit }}
}}
set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 15]
set colour 0
foreach {{unit count}} $units {{
    select -name "$unit.*" -type Inst -highlight $colour
    puts "highlight [lindex {{green yellow cyan magenta red {{dark green}} {{dark magenta}} blue}} $colour]: $unit ($count cells)"
    incr colour
}}
save_image -width {width} {picture}
gui::clear_highlights -1
gui::clear_selections

# Bank groups: the window banks of each direction, down to the core's bottom edge
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach direction {{fwd bwd}} {{
    set left 1e9
    set right -1e9
    foreach inst [$block getInsts] {{
        if {{[[$inst getMaster] getName] in {{fakeram_256x64 fakeram7_256x32}} && [string match "*fetch_$direction*" [$inst getName]]}} {{
            set left [expr {{min($left, [[$inst getBBox] xMin])}}]
            set right [expr {{max($right, [[$inst getBBox] xMax])}}]
        }}
    }}
    set area [list [expr {{$left / $dbu - 5}}] [expr {{[$core yMin] / $dbu}}] [expr {{$right / $dbu + 5}}] [expr {{[$core yMax] / $dbu}}]]
    foreach {{map name}} {{Placement density RUDY congestion}} {{
        gui::set_heatmap $map rebuild
        gui::set_display_controls "Heat Maps/*" visible false
        gui::set_display_controls "Heat Maps/[expr {{$map eq "RUDY" ? "Estimated Congestion (RUDY)" : "Placement Density"}}]" visible true
        save_image -area $area -width 600 {stem}_${{name}}_$direction.png
    }}
}}
"""


def render(layout, picture, width):
    stem = os.path.splitext(picture)[0]
    with tempfile.TemporaryDirectory() as folder:
        views = os.path.join(folder, "views.tcl")
        load = os.path.join(folder, "load.tcl")
        with open(views, "w") as out:
            out.write(VIEWS.format(width=width, picture=picture, stem=stem))
        with open(load, "w") as out:
            out.write(LOAD.format(lefs=" ".join(LEFS), layout=layout, views=views))
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        subprocess.run(["openroad", "-no_splash", "-exit", load], check=True, env=environment)


def main():
    layout, picture = sys.argv[1:3]
    os.makedirs(os.path.dirname(picture) or ".", exist_ok=True)
    for width in (1200, 1000, 800, 760, 700, 600, 520, 460):
        render(layout, picture, width)
        size = os.path.getsize(picture)
        print(f"{picture}: {width} px wide, {size} bytes")
        if size <= LIMIT_BYTES:
            return
    sys.exit(f"{picture} stays over {LIMIT_BYTES} bytes")


if __name__ == "__main__":
    main()
