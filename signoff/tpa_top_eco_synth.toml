# Release 1.1's resynthesized netlist against the patched RTL. The rtl check of
# signoff/tpa_top_eco.toml cannot pair the registers of the ECO's final netlist with the RTL
# (signoff/pending), so this run and that configuration's equiv check stand in for it: the
# resynthesized netlist equals the RTL, and the final netlist equals the resynthesized one.
include = ["signoff/tpa_top.limits.toml", "signoff/tpa_top.power.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/results/asap7/tpa_top/base/1_2_yosys.v"
odb = "build/eco/synth/results/asap7/tpa_top/base/1_synth.odb"

[[mode]]
name = "full"
sdc = ["constraints/tpa_top_full.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
