# Base revision
design = "design.json"

[files]
synth = "build/asd_top-base/results/1_synth.v"
odb = "build/asd_top-base/results/6_final.odb"
gds = "build/asd_top-base/results/6_final.gds"
