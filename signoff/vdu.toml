# ==========================================================================
# vdu.toml  Sign-off configuration of the VDU block
# ==========================================================================

include  = "signoff/vdu.limits.toml"
design   = "design.json"

# About 65,000 cells after repair and 20 macros: every tool gets three times
# its default time-out.
patience = 3

# The logic checks can read an earlier stage's database (-D stage=groute)
[vars]
stage = "final"

[files]
synth = "build/vdu/synth.v"
odb   = "build/vdu/$stage.odb"
gds   = "build/vdu/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/vdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vdu_shift.sdc"]

# Macros: the kit's LEF and Liberty, the project's own models
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan is added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"

# IR drop at the targets' corner (SS, 0.63 V) over the workload's sustained
# window, with the macros' power estimates and one bump every 50 um for each rail,
# staggered. The points lie on M9 straps, which sit at fixed offsets from the
# core origin, so they hold while the outline is near 141 x 196 um.
[power]
corner  = "SS"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.6
sources.VDD = [
  ["M9",  11.36,  25.00], ["M9",  61.36,  25.00], ["M9", 111.36,  25.00],
  ["M9",  11.36,  75.00], ["M9",  61.36,  75.00], ["M9", 111.36,  75.00],
  ["M9",  11.36, 125.00], ["M9",  61.36, 125.00], ["M9", 111.36, 125.00],
  ["M9",  11.36, 175.00], ["M9",  61.36, 175.00], ["M9", 111.36, 175.00],
]
sources.VSS = [
  ["M9",  33.16,  50.00], ["M9",  83.16,  50.00], ["M9", 133.16,  50.00],
  ["M9",  33.16, 100.00], ["M9",  83.16, 100.00], ["M9", 133.16, 100.00],
  ["M9",  33.16, 150.00], ["M9",  83.16, 150.00], ["M9", 133.16, 150.00],
]
