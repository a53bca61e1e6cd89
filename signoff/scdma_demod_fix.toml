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
  "_46055_",
  "_45348_",
  "_46350_",
  "_46187_",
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
  "_46436_",
  "_46437_",
  "place18069",
  "_46025_",
  "place18065",
  "_46162_",
  "place18066",
  "_46426_",
  "_46447_",
  "_46443_",
  "_46430_",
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
  "_46041_",
  "_46054_",
  "_45323_",
  "_45346_",
  "_46337_",
  "_46349_",
  "_46174_",
  "_46186_",
  "place18173",
  "hold23871",
  "hold23883",
  "hold23867",
  "hold23876",
  "hold23882",
  "hold23881",
  "hold23885",
  "_46024_",
  "_46161_",
  "_46424_",
  "_46425_",
  "_46423_",
  "_46445_",
  "_46446_",
  "_46444_",
  "_46441_",
  "_46442_",
  "_46440_",
  "_46428_",
  "_46429_",
  "_46427_",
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
  "_46040_",
  "_46033_",
  "_46053_",
  "_46047_",
  "_45322_",
  "_45314_",
  "_45345_",
  "_45333_",
  "_46336_",
  "_46330_",
  "_46348_",
  "_46342_",
  "_46168_",
  "_46173_",
  "_46185_",
  "_46179_",
  "place18174",
  "_46004_",
  "_46023_",
  "place18172",
  "_46148_",
  "hold23875",
  "place18567",
  "place18350",
  "hold23886",
  "hold23880",
  "place18568",
  "place18351",
  "hold23868",
  "_60073_",
  "_60069_",
  "_60064_",
  "_60059_",
  "_60053_",
  "_60049_",
  "_60033_",
  "_46038_",
  "_46039_",
  "_46036_",
  "_46031_",
  "_46032_",
  "_46029_",
  "_46051_",
  "_46052_",
  "_46050_",
  "_46045_",
  "_46046_",
  "_46044_",
  "_45319_",
  "_45321_",
  "_45317_",
  "_45313_",
  "_45302_",
  "_45343_",
  "_45344_",
  "_45341_",
  "_45332_",
  "_45326_",
  "_46334_",
  "_46335_",
  "_46333_",
  "_46329_",
  "_46326_",
  "_46346_",
  "_46341_",
  "_46338_",
  "_46164_",
  "_46183_",
  "_46184_",
  "_46178_",
  "_46175_",
  "place18175",
  "_46003_",
  "_45991_",
  "_46022_",
  "_46012_",
  "_46147_",
  "_46141_",
  "_45352_",
  "_45356_",
  "place17545",
  "_46035_",
  "_46034_",
  "_46028_",
  "_46027_",
  "_46049_",
  "_46048_",
  "_46043_",
  "_46042_",
  "_45316_",
  "_45315_",
  "_45311_",
  "_45308_",
  "_45339_",
  "_45337_",
  "_45330_",
  "_45328_",
  "_46332_",
  "_46331_",
  "_46328_",
  "_46327_",
  "_46340_",
  "_46339_",
  "_46177_",
  "_46176_",
  "_46000_",
  "_46002_",
  "_45997_",
  "_45988_",
  "_45990_",
  "_45987_",
  "_46020_",
  "_46021_",
  "_46010_",
  "_46011_",
  "_46145_",
  "_61575_",
  "place18363",
  "place18573",
  "place18352",
  "_45995_",
  "_45993_",
  "_45986_",
  "_45984_",
  "hold23931",
]
reason = "the gates of the map request, output port and access grant cones that the functional patch replaced, swept once they drove nothing"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 281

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
