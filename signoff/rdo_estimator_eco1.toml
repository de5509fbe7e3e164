include = "signoff/rdo_estimator_eco1.limits.toml"
design = "designs/rdo_estimator_eco1.json"
patience = 4

[files]
synth = "build/eco1/synth/1_scan.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rdo_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_estimator_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
