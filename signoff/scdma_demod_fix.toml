include = ["signoff/scdma_demod.limits.toml", "signoff/scdma_demod.common.toml"]
design = "eco_fix/design.json"
patience = 4

[files]
synth = "build/fix/synth/scdma_demod.v"
odb = "build/fix/final.odb"
gds = "build/fix/final.gds"

# release 1.2's routed database is the start. The patch removes the released gates that its rewiring left without
# load (eco/patch_stage.tcl lists them in build/fix/reports/swept.txt); no other released cell moves or goes.
[frozen]
start = "build/metal/final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "place17505",
  "_45059_",
  "_45055_",
  "_45051_",
  "_45047_",
  "_60075_",
  "_45043_",
  "_45039_",
  "_45033_",
  "_45164_",
  "place17506",
  "_45090_",
  "_45086_",
  "_45082_",
  "_45078_",
  "_60066_",
  "_45074_",
  "_45070_",
  "_45066_",
  "_45160_",
  "place17507",
  "_45121_",
  "_45117_",
  "_45113_",
  "_45109_",
  "_45105_",
  "_45101_",
  "_45097_",
  "_60055_",
  "_45156_",
  "place17508",
  "_45152_",
  "_45148_",
  "_45144_",
  "_45140_",
  "_45136_",
  "_45132_",
  "_60044_",
  "_45128_",
  "_45194_",
  "_46423_",
  "_46424_",
  "_46419_",
  "_46420_",
  "_46415_",
  "_46416_",
  "_46411_",
  "_46412_",
  "_46408_",
  "_46409_",
  "_46460_",
  "_46461_",
  "_46452_",
  "_46453_",
  "_46448_",
  "_46449_",
  "_46444_",
  "_46445_",
  "_46436_",
  "_46437_",
  "place18350",
  "_46427_",
  "_46428_",
  "_46468_",
  "_45398_",
  "place18069",
  "place18065",
  "place18066",
  "place19871",
  "place17515",
  "_45058_",
  "place19870",
  "_45054_",
  "place19869",
  "_45050_",
  "place19868",
  "_45046_",
  "place19867",
  "_45042_",
  "place19866",
  "_45038_",
  "place19865",
  "_45032_",
  "place19864",
  "_45163_",
  "_45089_",
  "_45085_",
  "_45081_",
  "_45077_",
  "_45073_",
  "_45069_",
  "_45065_",
  "place17514",
  "_45159_",
  "_45120_",
  "place17511",
  "_45116_",
  "_45112_",
  "_45108_",
  "_45104_",
  "_45100_",
  "place17512",
  "_45096_",
  "_45155_",
  "_45151_",
  "_45147_",
  "_45143_",
  "_45139_",
  "_45135_",
  "_45131_",
  "place17509",
  "_45127_",
  "place17510",
  "_45193_",
  "place18351",
  "hold23875",
  "hold23871",
  "hold23883",
  "hold23867",
  "hold23876",
  "place18567",
  "hold23882",
  "hold23881",
  "hold23886",
  "hold23885",
  "hold23868",
  "place18568",
  "_45397_",
  "place18309",
  "place17516",
  "_45029_",
  "place18150",
  "place17513",
  "_45062_",
  "place18310",
  "_45093_",
  "place18151",
  "_45124_",
  "_60042_",
  "_45356_",
  "_45352_",
  "_45395_",
  "_60073_",
  "_60069_",
  "_60064_",
  "_60059_",
  "_60053_",
  "_60049_",
  "_60033_",
  "_61575_",
  "_45394_",
  "_45369_",
  "place17545",
  "hold23931",
  "_45374_",
  "_45368_",
  "_45373_",
  "_45367_",
  "_45365_",
]
reason = "the gates of the map request, output port and access grant cones that the functional patch replaced, swept once they drove nothing"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 159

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
