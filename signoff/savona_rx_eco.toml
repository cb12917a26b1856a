# savona_rx sign-off configuration of the metal-only ECO

include = ["signoff/savona_rx.limits.toml", "signoff/savona_rx.common.toml"]
design = "build/eco/design.json"
patience = 4

# The ECO's build folder, written by make eco-final from the base's final database
[vars]
build = "build/eco/flow"
base = "build/flow"

[files]
synth = "$build/1_synth_rtl_names.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Metal-only change on spare cells
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO rewires spare cells of the base layout and reroutes only their nets, so that the base's front-end masks stay as made"

# Hand-off views, built by make eco-views from the ECO's final database and copied into views/ by make update-views
[[rebuilt]]
committed = "views/savona_rx.lef"
built = "$build/views/savona_rx.lef"

[[rebuilt]]
committed = "views/savona_rx_*.lib"
built = "$build/views/savona_rx_*.lib"

[[rebuilt]]
committed = "views/savona_rx_*.sdc"
built = "$build/views/savona_rx_*.sdc"

[[rebuilt]]
committed = "views/savona_rx_skew_schedule.txt"
built = "$build/views/savona_rx_skew_schedule.txt"

# A fast Liberty view that carries the slow corner's arcs, as a session with both corners loaded writes it
[[fault]]
name = "fast_view_with_slow_arcs"
build = "cp $build/views/savona_rx_slow_1p08V_125C.lib $build/views/savona_rx_fast_1p32V_m40C.lib"
command = "python3 scripts/check_views.py $build --only liberty"
says = "check_views: FAIL fast"
needs = ["$build/6_final.odb", "$build/views/savona_rx_slow_1p08V_125C.spef", "$build/views/savona_rx_fast_1p32V_m40C.spef"]

# A LEF abstract whose size is not the die's
[[fault]]
name = "lef_size"
build = "sed -i 's/^  SIZE [0-9.]* BY/  SIZE 1000 BY/' $build/views/savona_rx.lef"
command = "python3 scripts/check_views.py $build --only lef"
says = "check_views: FAIL LEF size"
needs = ["$build/6_final.odb", "$build/views/savona_rx_slow_1p08V_125C.spef"]
