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
# window, with the macros' power estimates. Each rail has 12 bumps at a 50 um
# pitch, in rows at y = 23, 73, 123 and 173 um over both macro rows and the
# middle band, VDD at x = 9.625, 59.625 and 109.625 um and VSS at 31.5, 81.5
# and 131.5 um. Each 16 um pad is read as points every 2 um along the three
# M9 straps of its rail that lie under it, since one point per bump doubles
# the drop of the thin M9. The straps sit at fixed offsets from the core
# origin (flow/grid.tcl), so the points hold while the outline is near
# 141 x 196 um.
[power]
corner  = "SS"
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.6
sources.VDD = [
  # pad at 9.625, 23
  ["M9",   3.375,  16.00], ["M9",   3.375,  18.00], ["M9",   3.375,  20.00], ["M9",   3.375,  22.00],
  ["M9",   3.375,  24.00], ["M9",   3.375,  26.00], ["M9",   3.375,  28.00], ["M9",   3.375,  30.00],
  ["M9",   9.625,  16.00], ["M9",   9.625,  18.00], ["M9",   9.625,  20.00], ["M9",   9.625,  22.00],
  ["M9",   9.625,  24.00], ["M9",   9.625,  26.00], ["M9",   9.625,  28.00], ["M9",   9.625,  30.00],
  ["M9",  15.875,  16.00], ["M9",  15.875,  18.00], ["M9",  15.875,  20.00], ["M9",  15.875,  22.00],
  ["M9",  15.875,  24.00], ["M9",  15.875,  26.00], ["M9",  15.875,  28.00], ["M9",  15.875,  30.00],
  # pad at 59.625, 23
  ["M9",  53.375,  16.00], ["M9",  53.375,  18.00], ["M9",  53.375,  20.00], ["M9",  53.375,  22.00],
  ["M9",  53.375,  24.00], ["M9",  53.375,  26.00], ["M9",  53.375,  28.00], ["M9",  53.375,  30.00],
  ["M9",  59.625,  16.00], ["M9",  59.625,  18.00], ["M9",  59.625,  20.00], ["M9",  59.625,  22.00],
  ["M9",  59.625,  24.00], ["M9",  59.625,  26.00], ["M9",  59.625,  28.00], ["M9",  59.625,  30.00],
  ["M9",  65.875,  16.00], ["M9",  65.875,  18.00], ["M9",  65.875,  20.00], ["M9",  65.875,  22.00],
  ["M9",  65.875,  24.00], ["M9",  65.875,  26.00], ["M9",  65.875,  28.00], ["M9",  65.875,  30.00],
  # pad at 109.625, 23
  ["M9", 103.375,  16.00], ["M9", 103.375,  18.00], ["M9", 103.375,  20.00], ["M9", 103.375,  22.00],
  ["M9", 103.375,  24.00], ["M9", 103.375,  26.00], ["M9", 103.375,  28.00], ["M9", 103.375,  30.00],
  ["M9", 109.625,  16.00], ["M9", 109.625,  18.00], ["M9", 109.625,  20.00], ["M9", 109.625,  22.00],
  ["M9", 109.625,  24.00], ["M9", 109.625,  26.00], ["M9", 109.625,  28.00], ["M9", 109.625,  30.00],
  ["M9", 115.875,  16.00], ["M9", 115.875,  18.00], ["M9", 115.875,  20.00], ["M9", 115.875,  22.00],
  ["M9", 115.875,  24.00], ["M9", 115.875,  26.00], ["M9", 115.875,  28.00], ["M9", 115.875,  30.00],
  # pad at 9.625, 73
  ["M9",   3.375,  66.00], ["M9",   3.375,  68.00], ["M9",   3.375,  70.00], ["M9",   3.375,  72.00],
  ["M9",   3.375,  74.00], ["M9",   3.375,  76.00], ["M9",   3.375,  78.00], ["M9",   3.375,  80.00],
  ["M9",   9.625,  66.00], ["M9",   9.625,  68.00], ["M9",   9.625,  70.00], ["M9",   9.625,  72.00],
  ["M9",   9.625,  74.00], ["M9",   9.625,  76.00], ["M9",   9.625,  78.00], ["M9",   9.625,  80.00],
  ["M9",  15.875,  66.00], ["M9",  15.875,  68.00], ["M9",  15.875,  70.00], ["M9",  15.875,  72.00],
  ["M9",  15.875,  74.00], ["M9",  15.875,  76.00], ["M9",  15.875,  78.00], ["M9",  15.875,  80.00],
  # pad at 59.625, 73
  ["M9",  53.375,  66.00], ["M9",  53.375,  68.00], ["M9",  53.375,  70.00], ["M9",  53.375,  72.00],
  ["M9",  53.375,  74.00], ["M9",  53.375,  76.00], ["M9",  53.375,  78.00], ["M9",  53.375,  80.00],
  ["M9",  59.625,  66.00], ["M9",  59.625,  68.00], ["M9",  59.625,  70.00], ["M9",  59.625,  72.00],
  ["M9",  59.625,  74.00], ["M9",  59.625,  76.00], ["M9",  59.625,  78.00], ["M9",  59.625,  80.00],
  ["M9",  65.875,  66.00], ["M9",  65.875,  68.00], ["M9",  65.875,  70.00], ["M9",  65.875,  72.00],
  ["M9",  65.875,  74.00], ["M9",  65.875,  76.00], ["M9",  65.875,  78.00], ["M9",  65.875,  80.00],
  # pad at 109.625, 73
  ["M9", 103.375,  66.00], ["M9", 103.375,  68.00], ["M9", 103.375,  70.00], ["M9", 103.375,  72.00],
  ["M9", 103.375,  74.00], ["M9", 103.375,  76.00], ["M9", 103.375,  78.00], ["M9", 103.375,  80.00],
  ["M9", 109.625,  66.00], ["M9", 109.625,  68.00], ["M9", 109.625,  70.00], ["M9", 109.625,  72.00],
  ["M9", 109.625,  74.00], ["M9", 109.625,  76.00], ["M9", 109.625,  78.00], ["M9", 109.625,  80.00],
  ["M9", 115.875,  66.00], ["M9", 115.875,  68.00], ["M9", 115.875,  70.00], ["M9", 115.875,  72.00],
  ["M9", 115.875,  74.00], ["M9", 115.875,  76.00], ["M9", 115.875,  78.00], ["M9", 115.875,  80.00],
  # pad at 9.625, 123
  ["M9",   3.375, 116.00], ["M9",   3.375, 118.00], ["M9",   3.375, 120.00], ["M9",   3.375, 122.00],
  ["M9",   3.375, 124.00], ["M9",   3.375, 126.00], ["M9",   3.375, 128.00], ["M9",   3.375, 130.00],
  ["M9",   9.625, 116.00], ["M9",   9.625, 118.00], ["M9",   9.625, 120.00], ["M9",   9.625, 122.00],
  ["M9",   9.625, 124.00], ["M9",   9.625, 126.00], ["M9",   9.625, 128.00], ["M9",   9.625, 130.00],
  ["M9",  15.875, 116.00], ["M9",  15.875, 118.00], ["M9",  15.875, 120.00], ["M9",  15.875, 122.00],
  ["M9",  15.875, 124.00], ["M9",  15.875, 126.00], ["M9",  15.875, 128.00], ["M9",  15.875, 130.00],
  # pad at 59.625, 123
  ["M9",  53.375, 116.00], ["M9",  53.375, 118.00], ["M9",  53.375, 120.00], ["M9",  53.375, 122.00],
  ["M9",  53.375, 124.00], ["M9",  53.375, 126.00], ["M9",  53.375, 128.00], ["M9",  53.375, 130.00],
  ["M9",  59.625, 116.00], ["M9",  59.625, 118.00], ["M9",  59.625, 120.00], ["M9",  59.625, 122.00],
  ["M9",  59.625, 124.00], ["M9",  59.625, 126.00], ["M9",  59.625, 128.00], ["M9",  59.625, 130.00],
  ["M9",  65.875, 116.00], ["M9",  65.875, 118.00], ["M9",  65.875, 120.00], ["M9",  65.875, 122.00],
  ["M9",  65.875, 124.00], ["M9",  65.875, 126.00], ["M9",  65.875, 128.00], ["M9",  65.875, 130.00],
  # pad at 109.625, 123
  ["M9", 103.375, 116.00], ["M9", 103.375, 118.00], ["M9", 103.375, 120.00], ["M9", 103.375, 122.00],
  ["M9", 103.375, 124.00], ["M9", 103.375, 126.00], ["M9", 103.375, 128.00], ["M9", 103.375, 130.00],
  ["M9", 109.625, 116.00], ["M9", 109.625, 118.00], ["M9", 109.625, 120.00], ["M9", 109.625, 122.00],
  ["M9", 109.625, 124.00], ["M9", 109.625, 126.00], ["M9", 109.625, 128.00], ["M9", 109.625, 130.00],
  ["M9", 115.875, 116.00], ["M9", 115.875, 118.00], ["M9", 115.875, 120.00], ["M9", 115.875, 122.00],
  ["M9", 115.875, 124.00], ["M9", 115.875, 126.00], ["M9", 115.875, 128.00], ["M9", 115.875, 130.00],
  # pad at 9.625, 173
  ["M9",   3.375, 166.00], ["M9",   3.375, 168.00], ["M9",   3.375, 170.00], ["M9",   3.375, 172.00],
  ["M9",   3.375, 174.00], ["M9",   3.375, 176.00], ["M9",   3.375, 178.00], ["M9",   3.375, 180.00],
  ["M9",   9.625, 166.00], ["M9",   9.625, 168.00], ["M9",   9.625, 170.00], ["M9",   9.625, 172.00],
  ["M9",   9.625, 174.00], ["M9",   9.625, 176.00], ["M9",   9.625, 178.00], ["M9",   9.625, 180.00],
  ["M9",  15.875, 166.00], ["M9",  15.875, 168.00], ["M9",  15.875, 170.00], ["M9",  15.875, 172.00],
  ["M9",  15.875, 174.00], ["M9",  15.875, 176.00], ["M9",  15.875, 178.00], ["M9",  15.875, 180.00],
  # pad at 59.625, 173
  ["M9",  53.375, 166.00], ["M9",  53.375, 168.00], ["M9",  53.375, 170.00], ["M9",  53.375, 172.00],
  ["M9",  53.375, 174.00], ["M9",  53.375, 176.00], ["M9",  53.375, 178.00], ["M9",  53.375, 180.00],
  ["M9",  59.625, 166.00], ["M9",  59.625, 168.00], ["M9",  59.625, 170.00], ["M9",  59.625, 172.00],
  ["M9",  59.625, 174.00], ["M9",  59.625, 176.00], ["M9",  59.625, 178.00], ["M9",  59.625, 180.00],
  ["M9",  65.875, 166.00], ["M9",  65.875, 168.00], ["M9",  65.875, 170.00], ["M9",  65.875, 172.00],
  ["M9",  65.875, 174.00], ["M9",  65.875, 176.00], ["M9",  65.875, 178.00], ["M9",  65.875, 180.00],
  # pad at 109.625, 173
  ["M9", 103.375, 166.00], ["M9", 103.375, 168.00], ["M9", 103.375, 170.00], ["M9", 103.375, 172.00],
  ["M9", 103.375, 174.00], ["M9", 103.375, 176.00], ["M9", 103.375, 178.00], ["M9", 103.375, 180.00],
  ["M9", 109.625, 166.00], ["M9", 109.625, 168.00], ["M9", 109.625, 170.00], ["M9", 109.625, 172.00],
  ["M9", 109.625, 174.00], ["M9", 109.625, 176.00], ["M9", 109.625, 178.00], ["M9", 109.625, 180.00],
  ["M9", 115.875, 166.00], ["M9", 115.875, 168.00], ["M9", 115.875, 170.00], ["M9", 115.875, 172.00],
  ["M9", 115.875, 174.00], ["M9", 115.875, 176.00], ["M9", 115.875, 178.00], ["M9", 115.875, 180.00],
]
sources.VSS = [
  # pad at 31.5, 23
  ["M9",  25.250,  16.00], ["M9",  25.250,  18.00], ["M9",  25.250,  20.00], ["M9",  25.250,  22.00],
  ["M9",  25.250,  24.00], ["M9",  25.250,  26.00], ["M9",  25.250,  28.00], ["M9",  25.250,  30.00],
  ["M9",  31.500,  16.00], ["M9",  31.500,  18.00], ["M9",  31.500,  20.00], ["M9",  31.500,  22.00],
  ["M9",  31.500,  24.00], ["M9",  31.500,  26.00], ["M9",  31.500,  28.00], ["M9",  31.500,  30.00],
  ["M9",  37.750,  16.00], ["M9",  37.750,  18.00], ["M9",  37.750,  20.00], ["M9",  37.750,  22.00],
  ["M9",  37.750,  24.00], ["M9",  37.750,  26.00], ["M9",  37.750,  28.00], ["M9",  37.750,  30.00],
  # pad at 81.5, 23
  ["M9",  75.250,  16.00], ["M9",  75.250,  18.00], ["M9",  75.250,  20.00], ["M9",  75.250,  22.00],
  ["M9",  75.250,  24.00], ["M9",  75.250,  26.00], ["M9",  75.250,  28.00], ["M9",  75.250,  30.00],
  ["M9",  81.500,  16.00], ["M9",  81.500,  18.00], ["M9",  81.500,  20.00], ["M9",  81.500,  22.00],
  ["M9",  81.500,  24.00], ["M9",  81.500,  26.00], ["M9",  81.500,  28.00], ["M9",  81.500,  30.00],
  ["M9",  87.750,  16.00], ["M9",  87.750,  18.00], ["M9",  87.750,  20.00], ["M9",  87.750,  22.00],
  ["M9",  87.750,  24.00], ["M9",  87.750,  26.00], ["M9",  87.750,  28.00], ["M9",  87.750,  30.00],
  # pad at 131.5, 23
  ["M9", 125.250,  16.00], ["M9", 125.250,  18.00], ["M9", 125.250,  20.00], ["M9", 125.250,  22.00],
  ["M9", 125.250,  24.00], ["M9", 125.250,  26.00], ["M9", 125.250,  28.00], ["M9", 125.250,  30.00],
  ["M9", 131.500,  16.00], ["M9", 131.500,  18.00], ["M9", 131.500,  20.00], ["M9", 131.500,  22.00],
  ["M9", 131.500,  24.00], ["M9", 131.500,  26.00], ["M9", 131.500,  28.00], ["M9", 131.500,  30.00],
  ["M9", 137.750,  16.00], ["M9", 137.750,  18.00], ["M9", 137.750,  20.00], ["M9", 137.750,  22.00],
  ["M9", 137.750,  24.00], ["M9", 137.750,  26.00], ["M9", 137.750,  28.00], ["M9", 137.750,  30.00],
  # pad at 31.5, 73
  ["M9",  25.250,  66.00], ["M9",  25.250,  68.00], ["M9",  25.250,  70.00], ["M9",  25.250,  72.00],
  ["M9",  25.250,  74.00], ["M9",  25.250,  76.00], ["M9",  25.250,  78.00], ["M9",  25.250,  80.00],
  ["M9",  31.500,  66.00], ["M9",  31.500,  68.00], ["M9",  31.500,  70.00], ["M9",  31.500,  72.00],
  ["M9",  31.500,  74.00], ["M9",  31.500,  76.00], ["M9",  31.500,  78.00], ["M9",  31.500,  80.00],
  ["M9",  37.750,  66.00], ["M9",  37.750,  68.00], ["M9",  37.750,  70.00], ["M9",  37.750,  72.00],
  ["M9",  37.750,  74.00], ["M9",  37.750,  76.00], ["M9",  37.750,  78.00], ["M9",  37.750,  80.00],
  # pad at 81.5, 73
  ["M9",  75.250,  66.00], ["M9",  75.250,  68.00], ["M9",  75.250,  70.00], ["M9",  75.250,  72.00],
  ["M9",  75.250,  74.00], ["M9",  75.250,  76.00], ["M9",  75.250,  78.00], ["M9",  75.250,  80.00],
  ["M9",  81.500,  66.00], ["M9",  81.500,  68.00], ["M9",  81.500,  70.00], ["M9",  81.500,  72.00],
  ["M9",  81.500,  74.00], ["M9",  81.500,  76.00], ["M9",  81.500,  78.00], ["M9",  81.500,  80.00],
  ["M9",  87.750,  66.00], ["M9",  87.750,  68.00], ["M9",  87.750,  70.00], ["M9",  87.750,  72.00],
  ["M9",  87.750,  74.00], ["M9",  87.750,  76.00], ["M9",  87.750,  78.00], ["M9",  87.750,  80.00],
  # pad at 131.5, 73
  ["M9", 125.250,  66.00], ["M9", 125.250,  68.00], ["M9", 125.250,  70.00], ["M9", 125.250,  72.00],
  ["M9", 125.250,  74.00], ["M9", 125.250,  76.00], ["M9", 125.250,  78.00], ["M9", 125.250,  80.00],
  ["M9", 131.500,  66.00], ["M9", 131.500,  68.00], ["M9", 131.500,  70.00], ["M9", 131.500,  72.00],
  ["M9", 131.500,  74.00], ["M9", 131.500,  76.00], ["M9", 131.500,  78.00], ["M9", 131.500,  80.00],
  ["M9", 137.750,  66.00], ["M9", 137.750,  68.00], ["M9", 137.750,  70.00], ["M9", 137.750,  72.00],
  ["M9", 137.750,  74.00], ["M9", 137.750,  76.00], ["M9", 137.750,  78.00], ["M9", 137.750,  80.00],
  # pad at 31.5, 123
  ["M9",  25.250, 116.00], ["M9",  25.250, 118.00], ["M9",  25.250, 120.00], ["M9",  25.250, 122.00],
  ["M9",  25.250, 124.00], ["M9",  25.250, 126.00], ["M9",  25.250, 128.00], ["M9",  25.250, 130.00],
  ["M9",  31.500, 116.00], ["M9",  31.500, 118.00], ["M9",  31.500, 120.00], ["M9",  31.500, 122.00],
  ["M9",  31.500, 124.00], ["M9",  31.500, 126.00], ["M9",  31.500, 128.00], ["M9",  31.500, 130.00],
  ["M9",  37.750, 116.00], ["M9",  37.750, 118.00], ["M9",  37.750, 120.00], ["M9",  37.750, 122.00],
  ["M9",  37.750, 124.00], ["M9",  37.750, 126.00], ["M9",  37.750, 128.00], ["M9",  37.750, 130.00],
  # pad at 81.5, 123
  ["M9",  75.250, 116.00], ["M9",  75.250, 118.00], ["M9",  75.250, 120.00], ["M9",  75.250, 122.00],
  ["M9",  75.250, 124.00], ["M9",  75.250, 126.00], ["M9",  75.250, 128.00], ["M9",  75.250, 130.00],
  ["M9",  81.500, 116.00], ["M9",  81.500, 118.00], ["M9",  81.500, 120.00], ["M9",  81.500, 122.00],
  ["M9",  81.500, 124.00], ["M9",  81.500, 126.00], ["M9",  81.500, 128.00], ["M9",  81.500, 130.00],
  ["M9",  87.750, 116.00], ["M9",  87.750, 118.00], ["M9",  87.750, 120.00], ["M9",  87.750, 122.00],
  ["M9",  87.750, 124.00], ["M9",  87.750, 126.00], ["M9",  87.750, 128.00], ["M9",  87.750, 130.00],
  # pad at 131.5, 123
  ["M9", 125.250, 116.00], ["M9", 125.250, 118.00], ["M9", 125.250, 120.00], ["M9", 125.250, 122.00],
  ["M9", 125.250, 124.00], ["M9", 125.250, 126.00], ["M9", 125.250, 128.00], ["M9", 125.250, 130.00],
  ["M9", 131.500, 116.00], ["M9", 131.500, 118.00], ["M9", 131.500, 120.00], ["M9", 131.500, 122.00],
  ["M9", 131.500, 124.00], ["M9", 131.500, 126.00], ["M9", 131.500, 128.00], ["M9", 131.500, 130.00],
  ["M9", 137.750, 116.00], ["M9", 137.750, 118.00], ["M9", 137.750, 120.00], ["M9", 137.750, 122.00],
  ["M9", 137.750, 124.00], ["M9", 137.750, 126.00], ["M9", 137.750, 128.00], ["M9", 137.750, 130.00],
  # pad at 31.5, 173
  ["M9",  25.250, 166.00], ["M9",  25.250, 168.00], ["M9",  25.250, 170.00], ["M9",  25.250, 172.00],
  ["M9",  25.250, 174.00], ["M9",  25.250, 176.00], ["M9",  25.250, 178.00], ["M9",  25.250, 180.00],
  ["M9",  31.500, 166.00], ["M9",  31.500, 168.00], ["M9",  31.500, 170.00], ["M9",  31.500, 172.00],
  ["M9",  31.500, 174.00], ["M9",  31.500, 176.00], ["M9",  31.500, 178.00], ["M9",  31.500, 180.00],
  ["M9",  37.750, 166.00], ["M9",  37.750, 168.00], ["M9",  37.750, 170.00], ["M9",  37.750, 172.00],
  ["M9",  37.750, 174.00], ["M9",  37.750, 176.00], ["M9",  37.750, 178.00], ["M9",  37.750, 180.00],
  # pad at 81.5, 173
  ["M9",  75.250, 166.00], ["M9",  75.250, 168.00], ["M9",  75.250, 170.00], ["M9",  75.250, 172.00],
  ["M9",  75.250, 174.00], ["M9",  75.250, 176.00], ["M9",  75.250, 178.00], ["M9",  75.250, 180.00],
  ["M9",  81.500, 166.00], ["M9",  81.500, 168.00], ["M9",  81.500, 170.00], ["M9",  81.500, 172.00],
  ["M9",  81.500, 174.00], ["M9",  81.500, 176.00], ["M9",  81.500, 178.00], ["M9",  81.500, 180.00],
  ["M9",  87.750, 166.00], ["M9",  87.750, 168.00], ["M9",  87.750, 170.00], ["M9",  87.750, 172.00],
  ["M9",  87.750, 174.00], ["M9",  87.750, 176.00], ["M9",  87.750, 178.00], ["M9",  87.750, 180.00],
  # pad at 131.5, 173
  ["M9", 125.250, 166.00], ["M9", 125.250, 168.00], ["M9", 125.250, 170.00], ["M9", 125.250, 172.00],
  ["M9", 125.250, 174.00], ["M9", 125.250, 176.00], ["M9", 125.250, 178.00], ["M9", 125.250, 180.00],
  ["M9", 131.500, 166.00], ["M9", 131.500, 168.00], ["M9", 131.500, 170.00], ["M9", 131.500, 172.00],
  ["M9", 131.500, 174.00], ["M9", 131.500, 176.00], ["M9", 131.500, 178.00], ["M9", 131.500, 180.00],
  ["M9", 137.750, 166.00], ["M9", 137.750, 168.00], ["M9", 137.750, 170.00], ["M9", 137.750, 172.00],
  ["M9", 137.750, 174.00], ["M9", 137.750, 176.00], ["M9", 137.750, 178.00], ["M9", 137.750, 180.00],
]

# Hand-off views: make views writes them into build/vdu/views/, and the
# abstract and the timing models are committed in views/. The integration
# SDCs are committed sources (constraints/vdu_*_integration.sdc) and the pin
# order is flow/pin_order.txt, so neither is listed here.
[[rebuilt]]
committed = "views/vdu.lef"
built     = "build/vdu/views/vdu.lef"

[[rebuilt]]
committed = "views/vdu_*.lib"
built     = "build/vdu/views/vdu_*.lib"

# The bench must see the vm check of the reserved scalar-move and compress
# forms undone
[[fault]]
patch = "tests/cases/vm_unchecked.patch"
fails = "bench"
