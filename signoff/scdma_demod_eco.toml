include = ["signoff/scdma_demod.limits.toml", "signoff/scdma_demod.common.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/scdma_demod.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# release 1.0's routed database is the start. The patch removes the released gates that its rewiring left without
# load (eco/patch_stage.tcl lists them in build/eco/reports/swept.txt); no other released cell moves or goes.
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "place17637",
  "place17636",
  "place17638",
  "place17639",
  "place17640",
  "place17631",
  "place17630",
  "place17632",
  "place17633",
  "place17623",
  "place17629",
  "place17624",
  "place17625",
  "place17626",
  "place17627",
  "place17628",
  "_44732_",
  "place17583",
  "place17582",
  "place17584",
  "place17585",
  "place17586",
  "place17587",
  "place17616",
  "place17617",
  "place17619",
  "place17609",
  "place17610",
  "place17611",
  "place17612",
  "place17603",
  "place17604",
  "place17605",
  "place17606",
  "_41400_",
  "_45027_",
  "_45006_",
  "_45004_",
  "_45001_",
  "_44999_",
  "_44997_",
  "_44995_",
  "_44993_",
  "_44991_",
  "_44988_",
  "_44986_",
  "_45025_",
  "_44984_",
  "_45170_",
  "_45023_",
  "_45021_",
  "_45019_",
  "_45017_",
  "_45015_",
  "_45013_",
  "_45011_",
  "_45008_",
  "_61815_",
  "_61813_",
  "_61806_",
  "_61800_",
  "_61799_",
  "_61798_",
  "_45431_",
  "place17641",
  "place17634",
  "_61794_",
  "place17618",
  "place17620",
  "place17613",
  "place17607",
  "_41388_",
  "_41389_",
  "_41399_",
  "_45026_",
  "_45005_",
  "_45003_",
  "_45000_",
  "_44998_",
  "_44996_",
  "_44994_",
  "_44992_",
  "_44990_",
  "_44987_",
  "_44985_",
  "_45024_",
  "_44983_",
  "_45169_",
  "_45022_",
  "_45020_",
  "_45018_",
  "_45016_",
  "_45014_",
  "_45012_",
  "_45010_",
  "_45007_",
  "_61814_",
  "_61812_",
  "_61808_",
  "_61811_",
  "_61804_",
  "_61805_",
  "_61791_",
  "_44592_",
  "place17635",
  "_61792_",
  "place17621",
  "place17614",
  "place17608",
  "_41387_",
  "_41394_",
  "_41398_",
  "_41392_",
  "place17698",
  "place17699",
  "place17700",
  "place17701",
  "place17702",
  "place17703",
  "_61803_",
  "_44682_",
  "place17622",
  "place17615",
  "_44928_",
  "_44978_",
  "_44828_",
  "_44878_",
  "_44589_",
  "_61787_",
  "_61786_",
]
reason = "the gates of the enable and status cones that the functional patch replaced, swept once they drove nothing"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 130

# pads have their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# capture overflow flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.read_gray", "u_core.u_adc_capture.read_pointer[3]"]
reason = "the Gray read pointer changes one bit per read and reaches the write side's full compare through u_read_sync, and its top bit is the binary pointer's own flop after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.clear_request"]
reason = "the clear request is a level held until the write side's acknowledge returns, and reaches adc_clk through u_clear_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.overflow", "u_core.u_adc_capture.clear_seen"]
reason = "the sticky flag and the clear acknowledge are levels that reach core_clk through u_overflow_sync"
