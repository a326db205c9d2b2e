# What the releases share. Each configuration includes its speed grade's limits and functional mode ahead of
# this file.
# A whole run takes about 40 minutes, most of it in the kit's full DRC deck, so every tool gets twice its
# time-out.
patience = 2

# the eight SRAMs are the kit's own macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains by the layout flow"

# Feed points where the chip's TopMetal2 straps are assumed to cross the block's TopMetal1 straps, VDD at
# y = 100 + 200k um and VSS at y = 200 + 200k um (integration notes, Power), on every strap that the notch
# leaves there.
[power]
workload = "test=workload"
sources.VDD = [
    ["TopMetal1", 58.62, 100.0], ["TopMetal1", 58.62, 300.0], ["TopMetal1", 58.62, 500.0], ["TopMetal1", 58.62, 700.0], ["TopMetal1", 58.62, 900.0],
    ["TopMetal1", 58.62, 1100.0], ["TopMetal1", 58.62, 1300.0], ["TopMetal1", 58.62, 1500.0], ["TopMetal1", 58.62, 1700.0], ["TopMetal1", 134.22, 100.0],
    ["TopMetal1", 134.22, 300.0], ["TopMetal1", 134.22, 500.0], ["TopMetal1", 134.22, 700.0], ["TopMetal1", 134.22, 900.0], ["TopMetal1", 134.22, 1100.0],
    ["TopMetal1", 134.22, 1300.0], ["TopMetal1", 134.22, 1500.0], ["TopMetal1", 134.22, 1700.0], ["TopMetal1", 209.82, 100.0], ["TopMetal1", 209.82, 300.0],
    ["TopMetal1", 209.82, 500.0], ["TopMetal1", 209.82, 700.0], ["TopMetal1", 209.82, 900.0], ["TopMetal1", 209.82, 1100.0], ["TopMetal1", 209.82, 1300.0],
    ["TopMetal1", 209.82, 1500.0], ["TopMetal1", 209.82, 1700.0], ["TopMetal1", 285.42, 100.0], ["TopMetal1", 285.42, 300.0], ["TopMetal1", 285.42, 500.0],
    ["TopMetal1", 285.42, 700.0], ["TopMetal1", 285.42, 900.0], ["TopMetal1", 285.42, 1100.0], ["TopMetal1", 285.42, 1300.0], ["TopMetal1", 285.42, 1500.0],
    ["TopMetal1", 285.42, 1700.0], ["TopMetal1", 361.02, 100.0], ["TopMetal1", 361.02, 300.0], ["TopMetal1", 361.02, 500.0], ["TopMetal1", 361.02, 700.0],
    ["TopMetal1", 361.02, 900.0], ["TopMetal1", 361.02, 1100.0], ["TopMetal1", 361.02, 1300.0], ["TopMetal1", 361.02, 1500.0], ["TopMetal1", 361.02, 1700.0],
    ["TopMetal1", 436.62, 100.0], ["TopMetal1", 436.62, 300.0], ["TopMetal1", 436.62, 500.0], ["TopMetal1", 436.62, 700.0], ["TopMetal1", 436.62, 900.0],
    ["TopMetal1", 436.62, 1100.0], ["TopMetal1", 436.62, 1300.0], ["TopMetal1", 436.62, 1500.0], ["TopMetal1", 436.62, 1700.0], ["TopMetal1", 512.22, 100.0],
    ["TopMetal1", 512.22, 300.0], ["TopMetal1", 512.22, 500.0], ["TopMetal1", 512.22, 700.0], ["TopMetal1", 512.22, 900.0], ["TopMetal1", 512.22, 1100.0],
    ["TopMetal1", 512.22, 1300.0], ["TopMetal1", 512.22, 1500.0], ["TopMetal1", 512.22, 1700.0], ["TopMetal1", 587.82, 100.0], ["TopMetal1", 587.82, 300.0],
    ["TopMetal1", 587.82, 500.0], ["TopMetal1", 587.82, 700.0], ["TopMetal1", 587.82, 900.0], ["TopMetal1", 587.82, 1100.0], ["TopMetal1", 587.82, 1300.0],
    ["TopMetal1", 587.82, 1500.0], ["TopMetal1", 587.82, 1700.0], ["TopMetal1", 663.42, 100.0], ["TopMetal1", 663.42, 300.0], ["TopMetal1", 663.42, 500.0],
    ["TopMetal1", 663.42, 700.0], ["TopMetal1", 663.42, 900.0], ["TopMetal1", 663.42, 1100.0], ["TopMetal1", 663.42, 1300.0], ["TopMetal1", 663.42, 1500.0],
    ["TopMetal1", 663.42, 1700.0], ["TopMetal1", 739.02, 100.0], ["TopMetal1", 739.02, 300.0], ["TopMetal1", 739.02, 500.0], ["TopMetal1", 739.02, 700.0],
    ["TopMetal1", 739.02, 900.0], ["TopMetal1", 739.02, 1100.0], ["TopMetal1", 739.02, 1300.0], ["TopMetal1", 739.02, 1500.0], ["TopMetal1", 739.02, 1700.0],
    ["TopMetal1", 814.62, 100.0], ["TopMetal1", 814.62, 300.0], ["TopMetal1", 814.62, 500.0], ["TopMetal1", 814.62, 700.0], ["TopMetal1", 814.62, 900.0],
    ["TopMetal1", 814.62, 1100.0], ["TopMetal1", 814.62, 1300.0], ["TopMetal1", 814.62, 1500.0], ["TopMetal1", 814.62, 1700.0], ["TopMetal1", 890.22, 100.0],
    ["TopMetal1", 890.22, 300.0], ["TopMetal1", 890.22, 500.0], ["TopMetal1", 890.22, 700.0], ["TopMetal1", 890.22, 900.0], ["TopMetal1", 890.22, 1100.0],
    ["TopMetal1", 890.22, 1300.0], ["TopMetal1", 890.22, 1500.0], ["TopMetal1", 890.22, 1700.0], ["TopMetal1", 965.82, 100.0], ["TopMetal1", 965.82, 300.0],
    ["TopMetal1", 965.82, 500.0], ["TopMetal1", 965.82, 700.0], ["TopMetal1", 965.82, 900.0], ["TopMetal1", 965.82, 1100.0], ["TopMetal1", 965.82, 1300.0],
    ["TopMetal1", 965.82, 1500.0], ["TopMetal1", 965.82, 1700.0], ["TopMetal1", 1041.42, 100.0], ["TopMetal1", 1041.42, 300.0], ["TopMetal1", 1041.42, 500.0],
    ["TopMetal1", 1041.42, 700.0], ["TopMetal1", 1041.42, 900.0], ["TopMetal1", 1041.42, 1100.0], ["TopMetal1", 1041.42, 1300.0], ["TopMetal1", 1041.42, 1500.0],
    ["TopMetal1", 1041.42, 1700.0], ["TopMetal1", 1117.02, 100.0], ["TopMetal1", 1117.02, 300.0], ["TopMetal1", 1117.02, 500.0], ["TopMetal1", 1117.02, 700.0],
    ["TopMetal1", 1117.02, 900.0], ["TopMetal1", 1117.02, 1100.0], ["TopMetal1", 1117.02, 1300.0], ["TopMetal1", 1117.02, 1500.0], ["TopMetal1", 1117.02, 1700.0],
    ["TopMetal1", 1192.62, 100.0], ["TopMetal1", 1192.62, 300.0], ["TopMetal1", 1192.62, 500.0], ["TopMetal1", 1192.62, 700.0], ["TopMetal1", 1192.62, 900.0],
    ["TopMetal1", 1192.62, 1100.0], ["TopMetal1", 1192.62, 1300.0], ["TopMetal1", 1192.62, 1500.0], ["TopMetal1", 1192.62, 1700.0], ["TopMetal1", 1268.22, 100.0],
    ["TopMetal1", 1268.22, 300.0], ["TopMetal1", 1268.22, 500.0], ["TopMetal1", 1268.22, 700.0], ["TopMetal1", 1268.22, 900.0], ["TopMetal1", 1268.22, 1100.0],
    ["TopMetal1", 1268.22, 1300.0], ["TopMetal1", 1268.22, 1500.0], ["TopMetal1", 1268.22, 1700.0], ["TopMetal1", 1343.82, 100.0], ["TopMetal1", 1343.82, 300.0],
    ["TopMetal1", 1343.82, 500.0], ["TopMetal1", 1343.82, 700.0], ["TopMetal1", 1343.82, 900.0], ["TopMetal1", 1343.82, 1100.0], ["TopMetal1", 1343.82, 1300.0],
    ["TopMetal1", 1343.82, 1500.0], ["TopMetal1", 1343.82, 1700.0], ["TopMetal1", 1419.42, 100.0], ["TopMetal1", 1419.42, 300.0], ["TopMetal1", 1419.42, 500.0],
    ["TopMetal1", 1419.42, 700.0], ["TopMetal1", 1419.42, 900.0], ["TopMetal1", 1419.42, 1100.0], ["TopMetal1", 1419.42, 1300.0], ["TopMetal1", 1419.42, 1500.0],
    ["TopMetal1", 1419.42, 1700.0], ["TopMetal1", 1495.02, 100.0], ["TopMetal1", 1495.02, 300.0], ["TopMetal1", 1495.02, 500.0], ["TopMetal1", 1495.02, 700.0],
    ["TopMetal1", 1495.02, 900.0], ["TopMetal1", 1495.02, 1100.0], ["TopMetal1", 1495.02, 1300.0], ["TopMetal1", 1495.02, 1500.0], ["TopMetal1", 1495.02, 1700.0],
    ["TopMetal1", 1570.62, 100.0], ["TopMetal1", 1570.62, 300.0], ["TopMetal1", 1570.62, 500.0], ["TopMetal1", 1570.62, 700.0], ["TopMetal1", 1570.62, 1300.0],
    ["TopMetal1", 1570.62, 1500.0], ["TopMetal1", 1570.62, 1700.0], ["TopMetal1", 1646.22, 100.0], ["TopMetal1", 1646.22, 300.0], ["TopMetal1", 1646.22, 500.0],
    ["TopMetal1", 1646.22, 700.0], ["TopMetal1", 1646.22, 1300.0], ["TopMetal1", 1646.22, 1500.0], ["TopMetal1", 1646.22, 1700.0], ["TopMetal1", 1721.82, 100.0],
    ["TopMetal1", 1721.82, 300.0], ["TopMetal1", 1721.82, 500.0], ["TopMetal1", 1721.82, 700.0], ["TopMetal1", 1721.82, 1300.0], ["TopMetal1", 1721.82, 1500.0],
    ["TopMetal1", 1721.82, 1700.0], ["TopMetal1", 1797.42, 100.0], ["TopMetal1", 1797.42, 300.0], ["TopMetal1", 1797.42, 500.0], ["TopMetal1", 1797.42, 700.0],
    ["TopMetal1", 1797.42, 1300.0], ["TopMetal1", 1797.42, 1500.0], ["TopMetal1", 1797.42, 1700.0], ["TopMetal1", 1873.02, 100.0], ["TopMetal1", 1873.02, 300.0],
    ["TopMetal1", 1873.02, 500.0], ["TopMetal1", 1873.02, 700.0], ["TopMetal1", 1873.02, 1300.0], ["TopMetal1", 1873.02, 1500.0], ["TopMetal1", 1873.02, 1700.0],
]
sources.VSS = [
    ["TopMetal1", 20.82, 200.0], ["TopMetal1", 20.82, 400.0], ["TopMetal1", 20.82, 600.0], ["TopMetal1", 20.82, 800.0], ["TopMetal1", 20.82, 1000.0],
    ["TopMetal1", 20.82, 1200.0], ["TopMetal1", 20.82, 1400.0], ["TopMetal1", 20.82, 1600.0], ["TopMetal1", 20.82, 1800.0], ["TopMetal1", 96.42, 200.0],
    ["TopMetal1", 96.42, 400.0], ["TopMetal1", 96.42, 600.0], ["TopMetal1", 96.42, 800.0], ["TopMetal1", 96.42, 1000.0], ["TopMetal1", 96.42, 1200.0],
    ["TopMetal1", 96.42, 1400.0], ["TopMetal1", 96.42, 1600.0], ["TopMetal1", 96.42, 1800.0], ["TopMetal1", 172.02, 200.0], ["TopMetal1", 172.02, 400.0],
    ["TopMetal1", 172.02, 600.0], ["TopMetal1", 172.02, 800.0], ["TopMetal1", 172.02, 1000.0], ["TopMetal1", 172.02, 1200.0], ["TopMetal1", 172.02, 1400.0],
    ["TopMetal1", 172.02, 1600.0], ["TopMetal1", 172.02, 1800.0], ["TopMetal1", 247.62, 200.0], ["TopMetal1", 247.62, 400.0], ["TopMetal1", 247.62, 600.0],
    ["TopMetal1", 247.62, 800.0], ["TopMetal1", 247.62, 1000.0], ["TopMetal1", 247.62, 1200.0], ["TopMetal1", 247.62, 1400.0], ["TopMetal1", 247.62, 1600.0],
    ["TopMetal1", 247.62, 1800.0], ["TopMetal1", 323.22, 200.0], ["TopMetal1", 323.22, 400.0], ["TopMetal1", 323.22, 600.0], ["TopMetal1", 323.22, 800.0],
    ["TopMetal1", 323.22, 1000.0], ["TopMetal1", 323.22, 1200.0], ["TopMetal1", 323.22, 1400.0], ["TopMetal1", 323.22, 1600.0], ["TopMetal1", 323.22, 1800.0],
    ["TopMetal1", 398.82, 200.0], ["TopMetal1", 398.82, 400.0], ["TopMetal1", 398.82, 600.0], ["TopMetal1", 398.82, 800.0], ["TopMetal1", 398.82, 1000.0],
    ["TopMetal1", 398.82, 1200.0], ["TopMetal1", 398.82, 1400.0], ["TopMetal1", 398.82, 1600.0], ["TopMetal1", 398.82, 1800.0], ["TopMetal1", 474.42, 200.0],
    ["TopMetal1", 474.42, 400.0], ["TopMetal1", 474.42, 600.0], ["TopMetal1", 474.42, 800.0], ["TopMetal1", 474.42, 1000.0], ["TopMetal1", 474.42, 1200.0],
    ["TopMetal1", 474.42, 1400.0], ["TopMetal1", 474.42, 1600.0], ["TopMetal1", 474.42, 1800.0], ["TopMetal1", 550.02, 200.0], ["TopMetal1", 550.02, 400.0],
    ["TopMetal1", 550.02, 600.0], ["TopMetal1", 550.02, 800.0], ["TopMetal1", 550.02, 1000.0], ["TopMetal1", 550.02, 1200.0], ["TopMetal1", 550.02, 1400.0],
    ["TopMetal1", 550.02, 1600.0], ["TopMetal1", 550.02, 1800.0], ["TopMetal1", 625.62, 200.0], ["TopMetal1", 625.62, 400.0], ["TopMetal1", 625.62, 600.0],
    ["TopMetal1", 625.62, 800.0], ["TopMetal1", 625.62, 1000.0], ["TopMetal1", 625.62, 1200.0], ["TopMetal1", 625.62, 1400.0], ["TopMetal1", 625.62, 1600.0],
    ["TopMetal1", 625.62, 1800.0], ["TopMetal1", 701.22, 200.0], ["TopMetal1", 701.22, 400.0], ["TopMetal1", 701.22, 600.0], ["TopMetal1", 701.22, 800.0],
    ["TopMetal1", 701.22, 1000.0], ["TopMetal1", 701.22, 1200.0], ["TopMetal1", 701.22, 1400.0], ["TopMetal1", 701.22, 1600.0], ["TopMetal1", 701.22, 1800.0],
    ["TopMetal1", 776.82, 200.0], ["TopMetal1", 776.82, 400.0], ["TopMetal1", 776.82, 600.0], ["TopMetal1", 776.82, 800.0], ["TopMetal1", 776.82, 1000.0],
    ["TopMetal1", 776.82, 1200.0], ["TopMetal1", 776.82, 1400.0], ["TopMetal1", 776.82, 1600.0], ["TopMetal1", 776.82, 1800.0], ["TopMetal1", 852.42, 200.0],
    ["TopMetal1", 852.42, 400.0], ["TopMetal1", 852.42, 600.0], ["TopMetal1", 852.42, 800.0], ["TopMetal1", 852.42, 1000.0], ["TopMetal1", 852.42, 1200.0],
    ["TopMetal1", 852.42, 1400.0], ["TopMetal1", 852.42, 1600.0], ["TopMetal1", 852.42, 1800.0], ["TopMetal1", 928.02, 200.0], ["TopMetal1", 928.02, 400.0],
    ["TopMetal1", 928.02, 600.0], ["TopMetal1", 928.02, 800.0], ["TopMetal1", 928.02, 1000.0], ["TopMetal1", 928.02, 1200.0], ["TopMetal1", 928.02, 1400.0],
    ["TopMetal1", 928.02, 1600.0], ["TopMetal1", 928.02, 1800.0], ["TopMetal1", 1003.62, 200.0], ["TopMetal1", 1003.62, 400.0], ["TopMetal1", 1003.62, 600.0],
    ["TopMetal1", 1003.62, 800.0], ["TopMetal1", 1003.62, 1000.0], ["TopMetal1", 1003.62, 1200.0], ["TopMetal1", 1003.62, 1400.0], ["TopMetal1", 1003.62, 1600.0],
    ["TopMetal1", 1003.62, 1800.0], ["TopMetal1", 1079.22, 200.0], ["TopMetal1", 1079.22, 400.0], ["TopMetal1", 1079.22, 600.0], ["TopMetal1", 1079.22, 800.0],
    ["TopMetal1", 1079.22, 1000.0], ["TopMetal1", 1079.22, 1200.0], ["TopMetal1", 1079.22, 1400.0], ["TopMetal1", 1079.22, 1600.0], ["TopMetal1", 1079.22, 1800.0],
    ["TopMetal1", 1154.82, 200.0], ["TopMetal1", 1154.82, 400.0], ["TopMetal1", 1154.82, 600.0], ["TopMetal1", 1154.82, 800.0], ["TopMetal1", 1154.82, 1000.0],
    ["TopMetal1", 1154.82, 1200.0], ["TopMetal1", 1154.82, 1400.0], ["TopMetal1", 1154.82, 1600.0], ["TopMetal1", 1154.82, 1800.0], ["TopMetal1", 1230.42, 200.0],
    ["TopMetal1", 1230.42, 400.0], ["TopMetal1", 1230.42, 600.0], ["TopMetal1", 1230.42, 800.0], ["TopMetal1", 1230.42, 1000.0], ["TopMetal1", 1230.42, 1200.0],
    ["TopMetal1", 1230.42, 1400.0], ["TopMetal1", 1230.42, 1600.0], ["TopMetal1", 1230.42, 1800.0], ["TopMetal1", 1306.02, 200.0], ["TopMetal1", 1306.02, 400.0],
    ["TopMetal1", 1306.02, 600.0], ["TopMetal1", 1306.02, 800.0], ["TopMetal1", 1306.02, 1000.0], ["TopMetal1", 1306.02, 1200.0], ["TopMetal1", 1306.02, 1400.0],
    ["TopMetal1", 1306.02, 1600.0], ["TopMetal1", 1306.02, 1800.0], ["TopMetal1", 1381.62, 200.0], ["TopMetal1", 1381.62, 400.0], ["TopMetal1", 1381.62, 600.0],
    ["TopMetal1", 1381.62, 800.0], ["TopMetal1", 1381.62, 1000.0], ["TopMetal1", 1381.62, 1200.0], ["TopMetal1", 1381.62, 1400.0], ["TopMetal1", 1381.62, 1600.0],
    ["TopMetal1", 1381.62, 1800.0], ["TopMetal1", 1457.22, 200.0], ["TopMetal1", 1457.22, 400.0], ["TopMetal1", 1457.22, 600.0], ["TopMetal1", 1457.22, 800.0],
    ["TopMetal1", 1457.22, 1000.0], ["TopMetal1", 1457.22, 1200.0], ["TopMetal1", 1457.22, 1400.0], ["TopMetal1", 1457.22, 1600.0], ["TopMetal1", 1457.22, 1800.0],
    ["TopMetal1", 1532.82, 200.0], ["TopMetal1", 1532.82, 400.0], ["TopMetal1", 1532.82, 600.0], ["TopMetal1", 1532.82, 1400.0], ["TopMetal1", 1532.82, 1600.0],
    ["TopMetal1", 1532.82, 1800.0], ["TopMetal1", 1608.42, 200.0], ["TopMetal1", 1608.42, 400.0], ["TopMetal1", 1608.42, 600.0], ["TopMetal1", 1608.42, 1400.0],
    ["TopMetal1", 1608.42, 1600.0], ["TopMetal1", 1608.42, 1800.0], ["TopMetal1", 1684.02, 200.0], ["TopMetal1", 1684.02, 400.0], ["TopMetal1", 1684.02, 600.0],
    ["TopMetal1", 1684.02, 1400.0], ["TopMetal1", 1684.02, 1600.0], ["TopMetal1", 1684.02, 1800.0], ["TopMetal1", 1759.62, 200.0], ["TopMetal1", 1759.62, 400.0],
    ["TopMetal1", 1759.62, 600.0], ["TopMetal1", 1759.62, 1400.0], ["TopMetal1", 1759.62, 1600.0], ["TopMetal1", 1759.62, 1800.0], ["TopMetal1", 1835.22, 200.0],
    ["TopMetal1", 1835.22, 400.0], ["TopMetal1", 1835.22, 600.0], ["TopMetal1", 1835.22, 1400.0], ["TopMetal1", 1835.22, 1600.0], ["TopMetal1", 1835.22, 1800.0],
]
