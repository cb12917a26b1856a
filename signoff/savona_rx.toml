# savona_rx sign-off configuration of the base layout

include = ["signoff/savona_rx.limits.toml", "signoff/savona_rx.common.toml"]
design = "design.json"
patience = 4

# The flow's build folder; a trial run elsewhere is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth_rtl_names.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
