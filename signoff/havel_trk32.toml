include = "signoff/havel_trk32.limits.toml"
design = "design_havel_trk32.json"
patience = 3

[files]
synth = "build/havel_trk32/synth/havel_trk32.v"
def = "build/havel_trk32/route/final.def"
gds = "build/havel_trk32/route/final.gds"

[power]
# Feed points where the chip's TopMetal2 straps, 200 um apart on each rail,
# land on the block's TopMetal1 straps. Written by flow/6_3_power_sources.tcl from the final grid.
sources.VDD = [
  ["TopMetal1", 70.160, 50.000],
  ["TopMetal1", 70.160, 250.000],
  ["TopMetal1", 70.160, 450.000],
  ["TopMetal1", 70.160, 650.000],
  ["TopMetal1", 70.160, 850.000],
  ["TopMetal1", 70.160, 1050.000],
  ["TopMetal1", 70.160, 1250.000],
  ["TopMetal1", 70.160, 1450.000],
  ["TopMetal1", 70.160, 1650.000],
  ["TopMetal1", 145.760, 50.000],
  ["TopMetal1", 145.760, 250.000],
  ["TopMetal1", 145.760, 450.000],
  ["TopMetal1", 145.760, 650.000],
  ["TopMetal1", 145.760, 850.000],
  ["TopMetal1", 145.760, 1050.000],
  ["TopMetal1", 145.760, 1250.000],
  ["TopMetal1", 145.760, 1450.000],
  ["TopMetal1", 145.760, 1650.000],
  ["TopMetal1", 221.360, 50.000],
  ["TopMetal1", 221.360, 250.000],
  ["TopMetal1", 221.360, 450.000],
  ["TopMetal1", 221.360, 650.000],
  ["TopMetal1", 221.360, 850.000],
  ["TopMetal1", 221.360, 1050.000],
  ["TopMetal1", 221.360, 1250.000],
  ["TopMetal1", 221.360, 1450.000],
  ["TopMetal1", 221.360, 1650.000],
  ["TopMetal1", 296.960, 50.000],
  ["TopMetal1", 296.960, 250.000],
  ["TopMetal1", 296.960, 450.000],
  ["TopMetal1", 296.960, 650.000],
  ["TopMetal1", 296.960, 850.000],
  ["TopMetal1", 296.960, 1050.000],
  ["TopMetal1", 296.960, 1250.000],
  ["TopMetal1", 296.960, 1450.000],
  ["TopMetal1", 296.960, 1650.000],
  ["TopMetal1", 372.560, 50.000],
  ["TopMetal1", 372.560, 250.000],
  ["TopMetal1", 372.560, 450.000],
  ["TopMetal1", 372.560, 650.000],
  ["TopMetal1", 372.560, 850.000],
  ["TopMetal1", 372.560, 1050.000],
  ["TopMetal1", 372.560, 1250.000],
  ["TopMetal1", 372.560, 1450.000],
  ["TopMetal1", 372.560, 1650.000],
  ["TopMetal1", 448.160, 50.000],
  ["TopMetal1", 448.160, 250.000],
  ["TopMetal1", 448.160, 450.000],
  ["TopMetal1", 448.160, 650.000],
  ["TopMetal1", 448.160, 850.000],
  ["TopMetal1", 448.160, 1050.000],
  ["TopMetal1", 448.160, 1250.000],
  ["TopMetal1", 448.160, 1450.000],
  ["TopMetal1", 448.160, 1650.000],
  ["TopMetal1", 523.760, 50.000],
  ["TopMetal1", 523.760, 250.000],
  ["TopMetal1", 523.760, 450.000],
  ["TopMetal1", 523.760, 650.000],
  ["TopMetal1", 523.760, 850.000],
  ["TopMetal1", 523.760, 1050.000],
  ["TopMetal1", 523.760, 1250.000],
  ["TopMetal1", 523.760, 1450.000],
  ["TopMetal1", 523.760, 1650.000],
  ["TopMetal1", 599.360, 50.000],
  ["TopMetal1", 599.360, 250.000],
  ["TopMetal1", 599.360, 450.000],
  ["TopMetal1", 599.360, 650.000],
  ["TopMetal1", 599.360, 850.000],
  ["TopMetal1", 599.360, 1050.000],
  ["TopMetal1", 599.360, 1250.000],
  ["TopMetal1", 599.360, 1450.000],
  ["TopMetal1", 599.360, 1650.000],
  ["TopMetal1", 674.960, 50.000],
  ["TopMetal1", 674.960, 250.000],
  ["TopMetal1", 674.960, 450.000],
  ["TopMetal1", 674.960, 650.000],
  ["TopMetal1", 674.960, 850.000],
  ["TopMetal1", 674.960, 1050.000],
  ["TopMetal1", 674.960, 1250.000],
  ["TopMetal1", 674.960, 1450.000],
  ["TopMetal1", 674.960, 1650.000],
  ["TopMetal1", 750.560, 50.000],
  ["TopMetal1", 750.560, 250.000],
  ["TopMetal1", 750.560, 450.000],
  ["TopMetal1", 750.560, 650.000],
  ["TopMetal1", 750.560, 850.000],
  ["TopMetal1", 750.560, 1050.000],
  ["TopMetal1", 750.560, 1250.000],
  ["TopMetal1", 750.560, 1450.000],
  ["TopMetal1", 750.560, 1650.000],
  ["TopMetal1", 826.160, 50.000],
  ["TopMetal1", 826.160, 250.000],
  ["TopMetal1", 826.160, 450.000],
  ["TopMetal1", 826.160, 650.000],
  ["TopMetal1", 826.160, 850.000],
  ["TopMetal1", 826.160, 1050.000],
  ["TopMetal1", 826.160, 1250.000],
  ["TopMetal1", 826.160, 1450.000],
  ["TopMetal1", 826.160, 1650.000],
  ["TopMetal1", 901.760, 50.000],
  ["TopMetal1", 901.760, 250.000],
  ["TopMetal1", 901.760, 450.000],
  ["TopMetal1", 901.760, 650.000],
  ["TopMetal1", 901.760, 850.000],
  ["TopMetal1", 901.760, 1050.000],
  ["TopMetal1", 901.760, 1250.000],
  ["TopMetal1", 901.760, 1450.000],
  ["TopMetal1", 901.760, 1650.000],
  ["TopMetal1", 977.360, 50.000],
  ["TopMetal1", 977.360, 250.000],
  ["TopMetal1", 977.360, 450.000],
  ["TopMetal1", 977.360, 650.000],
  ["TopMetal1", 977.360, 850.000],
  ["TopMetal1", 977.360, 1050.000],
  ["TopMetal1", 977.360, 1250.000],
  ["TopMetal1", 977.360, 1450.000],
  ["TopMetal1", 977.360, 1650.000],
  ["TopMetal1", 1052.960, 50.000],
  ["TopMetal1", 1052.960, 250.000],
  ["TopMetal1", 1052.960, 450.000],
  ["TopMetal1", 1052.960, 650.000],
  ["TopMetal1", 1052.960, 850.000],
  ["TopMetal1", 1052.960, 1050.000],
  ["TopMetal1", 1052.960, 1250.000],
  ["TopMetal1", 1052.960, 1450.000],
  ["TopMetal1", 1052.960, 1650.000],
  ["TopMetal1", 1128.560, 50.000],
  ["TopMetal1", 1128.560, 250.000],
  ["TopMetal1", 1128.560, 450.000],
  ["TopMetal1", 1128.560, 650.000],
  ["TopMetal1", 1128.560, 850.000],
  ["TopMetal1", 1128.560, 1050.000],
  ["TopMetal1", 1128.560, 1250.000],
  ["TopMetal1", 1128.560, 1450.000],
  ["TopMetal1", 1128.560, 1650.000],
  ["TopMetal1", 1204.160, 50.000],
  ["TopMetal1", 1204.160, 250.000],
  ["TopMetal1", 1204.160, 450.000],
  ["TopMetal1", 1204.160, 650.000],
  ["TopMetal1", 1204.160, 850.000],
  ["TopMetal1", 1204.160, 1050.000],
  ["TopMetal1", 1204.160, 1250.000],
  ["TopMetal1", 1204.160, 1450.000],
  ["TopMetal1", 1204.160, 1650.000],
  ["TopMetal1", 1279.760, 50.000],
  ["TopMetal1", 1279.760, 250.000],
  ["TopMetal1", 1279.760, 450.000],
  ["TopMetal1", 1279.760, 650.000],
  ["TopMetal1", 1279.760, 850.000],
  ["TopMetal1", 1279.760, 1050.000],
  ["TopMetal1", 1279.760, 1250.000],
  ["TopMetal1", 1279.760, 1450.000],
  ["TopMetal1", 1279.760, 1650.000],
  ["TopMetal1", 1355.360, 50.000],
  ["TopMetal1", 1355.360, 250.000],
  ["TopMetal1", 1355.360, 450.000],
  ["TopMetal1", 1355.360, 650.000],
  ["TopMetal1", 1355.360, 850.000],
  ["TopMetal1", 1355.360, 1050.000],
  ["TopMetal1", 1355.360, 1250.000],
  ["TopMetal1", 1355.360, 1450.000],
  ["TopMetal1", 1355.360, 1650.000],
  ["TopMetal1", 1430.960, 50.000],
  ["TopMetal1", 1430.960, 250.000],
  ["TopMetal1", 1430.960, 450.000],
  ["TopMetal1", 1430.960, 650.000],
  ["TopMetal1", 1430.960, 850.000],
  ["TopMetal1", 1430.960, 1050.000],
  ["TopMetal1", 1430.960, 1250.000],
  ["TopMetal1", 1430.960, 1450.000],
  ["TopMetal1", 1430.960, 1650.000],
  ["TopMetal1", 1506.560, 50.000],
  ["TopMetal1", 1506.560, 250.000],
  ["TopMetal1", 1506.560, 450.000],
  ["TopMetal1", 1506.560, 650.000],
  ["TopMetal1", 1506.560, 850.000],
  ["TopMetal1", 1506.560, 1050.000],
  ["TopMetal1", 1506.560, 1250.000],
  ["TopMetal1", 1506.560, 1450.000],
  ["TopMetal1", 1506.560, 1650.000],
  ["TopMetal1", 1582.160, 50.000],
  ["TopMetal1", 1582.160, 250.000],
  ["TopMetal1", 1582.160, 450.000],
  ["TopMetal1", 1582.160, 650.000],
  ["TopMetal1", 1582.160, 850.000],
  ["TopMetal1", 1582.160, 1050.000],
  ["TopMetal1", 1582.160, 1250.000],
  ["TopMetal1", 1582.160, 1450.000],
  ["TopMetal1", 1582.160, 1650.000],
  ["TopMetal1", 1657.760, 50.000],
  ["TopMetal1", 1657.760, 250.000],
  ["TopMetal1", 1657.760, 450.000],
  ["TopMetal1", 1657.760, 650.000],
  ["TopMetal1", 1657.760, 850.000],
  ["TopMetal1", 1657.760, 1050.000],
  ["TopMetal1", 1657.760, 1250.000],
  ["TopMetal1", 1657.760, 1450.000],
  ["TopMetal1", 1657.760, 1650.000],
  ["TopMetal1", 1733.360, 50.000],
  ["TopMetal1", 1733.360, 250.000],
  ["TopMetal1", 1733.360, 450.000],
  ["TopMetal1", 1733.360, 650.000],
  ["TopMetal1", 1733.360, 850.000],
  ["TopMetal1", 1733.360, 1050.000],
  ["TopMetal1", 1733.360, 1250.000],
  ["TopMetal1", 1808.960, 50.000],
  ["TopMetal1", 1808.960, 250.000],
  ["TopMetal1", 1808.960, 450.000],
  ["TopMetal1", 1808.960, 650.000],
  ["TopMetal1", 1808.960, 850.000],
  ["TopMetal1", 1808.960, 1050.000],
  ["TopMetal1", 1808.960, 1250.000],
  ["TopMetal1", 1884.560, 50.000],
  ["TopMetal1", 1884.560, 250.000],
  ["TopMetal1", 1884.560, 450.000],
  ["TopMetal1", 1884.560, 650.000],
  ["TopMetal1", 1884.560, 850.000],
  ["TopMetal1", 1884.560, 1050.000],
  ["TopMetal1", 1884.560, 1250.000],
  ["TopMetal1", 1960.160, 50.000],
  ["TopMetal1", 1960.160, 250.000],
  ["TopMetal1", 1960.160, 450.000],
  ["TopMetal1", 1960.160, 650.000],
  ["TopMetal1", 1960.160, 850.000],
  ["TopMetal1", 1960.160, 1050.000],
  ["TopMetal1", 1960.160, 1250.000],
  ["TopMetal1", 2035.760, 50.000],
  ["TopMetal1", 2035.760, 250.000],
  ["TopMetal1", 2035.760, 450.000],
  ["TopMetal1", 2035.760, 650.000],
  ["TopMetal1", 2035.760, 850.000],
  ["TopMetal1", 2035.760, 1050.000],
  ["TopMetal1", 2035.760, 1250.000],
  ["TopMetal1", 2111.360, 50.000],
  ["TopMetal1", 2111.360, 250.000],
  ["TopMetal1", 2111.360, 450.000],
  ["TopMetal1", 2111.360, 650.000],
  ["TopMetal1", 2111.360, 850.000],
  ["TopMetal1", 2111.360, 1050.000],
  ["TopMetal1", 2111.360, 1250.000],
]
sources.VSS = [
  ["TopMetal1", 57.960, 150.000],
  ["TopMetal1", 57.960, 350.000],
  ["TopMetal1", 57.960, 550.000],
  ["TopMetal1", 57.960, 750.000],
  ["TopMetal1", 57.960, 950.000],
  ["TopMetal1", 57.960, 1150.000],
  ["TopMetal1", 57.960, 1350.000],
  ["TopMetal1", 57.960, 1550.000],
  ["TopMetal1", 57.960, 1750.000],
  ["TopMetal1", 133.560, 150.000],
  ["TopMetal1", 133.560, 350.000],
  ["TopMetal1", 133.560, 550.000],
  ["TopMetal1", 133.560, 750.000],
  ["TopMetal1", 133.560, 950.000],
  ["TopMetal1", 133.560, 1150.000],
  ["TopMetal1", 133.560, 1350.000],
  ["TopMetal1", 133.560, 1550.000],
  ["TopMetal1", 133.560, 1750.000],
  ["TopMetal1", 209.160, 150.000],
  ["TopMetal1", 209.160, 350.000],
  ["TopMetal1", 209.160, 550.000],
  ["TopMetal1", 209.160, 750.000],
  ["TopMetal1", 209.160, 950.000],
  ["TopMetal1", 209.160, 1150.000],
  ["TopMetal1", 209.160, 1350.000],
  ["TopMetal1", 209.160, 1550.000],
  ["TopMetal1", 209.160, 1750.000],
  ["TopMetal1", 284.760, 150.000],
  ["TopMetal1", 284.760, 350.000],
  ["TopMetal1", 284.760, 550.000],
  ["TopMetal1", 284.760, 750.000],
  ["TopMetal1", 284.760, 950.000],
  ["TopMetal1", 284.760, 1150.000],
  ["TopMetal1", 284.760, 1350.000],
  ["TopMetal1", 284.760, 1550.000],
  ["TopMetal1", 284.760, 1750.000],
  ["TopMetal1", 360.360, 150.000],
  ["TopMetal1", 360.360, 350.000],
  ["TopMetal1", 360.360, 550.000],
  ["TopMetal1", 360.360, 750.000],
  ["TopMetal1", 360.360, 950.000],
  ["TopMetal1", 360.360, 1150.000],
  ["TopMetal1", 360.360, 1350.000],
  ["TopMetal1", 360.360, 1550.000],
  ["TopMetal1", 360.360, 1750.000],
  ["TopMetal1", 435.960, 150.000],
  ["TopMetal1", 435.960, 350.000],
  ["TopMetal1", 435.960, 550.000],
  ["TopMetal1", 435.960, 750.000],
  ["TopMetal1", 435.960, 950.000],
  ["TopMetal1", 435.960, 1150.000],
  ["TopMetal1", 435.960, 1350.000],
  ["TopMetal1", 435.960, 1550.000],
  ["TopMetal1", 435.960, 1750.000],
  ["TopMetal1", 511.560, 150.000],
  ["TopMetal1", 511.560, 350.000],
  ["TopMetal1", 511.560, 550.000],
  ["TopMetal1", 511.560, 750.000],
  ["TopMetal1", 511.560, 950.000],
  ["TopMetal1", 511.560, 1150.000],
  ["TopMetal1", 511.560, 1350.000],
  ["TopMetal1", 511.560, 1550.000],
  ["TopMetal1", 511.560, 1750.000],
  ["TopMetal1", 587.160, 150.000],
  ["TopMetal1", 587.160, 350.000],
  ["TopMetal1", 587.160, 550.000],
  ["TopMetal1", 587.160, 750.000],
  ["TopMetal1", 587.160, 950.000],
  ["TopMetal1", 587.160, 1150.000],
  ["TopMetal1", 587.160, 1350.000],
  ["TopMetal1", 587.160, 1550.000],
  ["TopMetal1", 587.160, 1750.000],
  ["TopMetal1", 662.760, 150.000],
  ["TopMetal1", 662.760, 350.000],
  ["TopMetal1", 662.760, 550.000],
  ["TopMetal1", 662.760, 750.000],
  ["TopMetal1", 662.760, 950.000],
  ["TopMetal1", 662.760, 1150.000],
  ["TopMetal1", 662.760, 1350.000],
  ["TopMetal1", 662.760, 1550.000],
  ["TopMetal1", 662.760, 1750.000],
  ["TopMetal1", 738.360, 150.000],
  ["TopMetal1", 738.360, 350.000],
  ["TopMetal1", 738.360, 550.000],
  ["TopMetal1", 738.360, 750.000],
  ["TopMetal1", 738.360, 950.000],
  ["TopMetal1", 738.360, 1150.000],
  ["TopMetal1", 738.360, 1350.000],
  ["TopMetal1", 738.360, 1550.000],
  ["TopMetal1", 738.360, 1750.000],
  ["TopMetal1", 813.960, 150.000],
  ["TopMetal1", 813.960, 350.000],
  ["TopMetal1", 813.960, 550.000],
  ["TopMetal1", 813.960, 750.000],
  ["TopMetal1", 813.960, 950.000],
  ["TopMetal1", 813.960, 1150.000],
  ["TopMetal1", 813.960, 1350.000],
  ["TopMetal1", 813.960, 1550.000],
  ["TopMetal1", 813.960, 1750.000],
  ["TopMetal1", 889.560, 150.000],
  ["TopMetal1", 889.560, 350.000],
  ["TopMetal1", 889.560, 550.000],
  ["TopMetal1", 889.560, 750.000],
  ["TopMetal1", 889.560, 950.000],
  ["TopMetal1", 889.560, 1150.000],
  ["TopMetal1", 889.560, 1350.000],
  ["TopMetal1", 889.560, 1550.000],
  ["TopMetal1", 889.560, 1750.000],
  ["TopMetal1", 965.160, 150.000],
  ["TopMetal1", 965.160, 350.000],
  ["TopMetal1", 965.160, 550.000],
  ["TopMetal1", 965.160, 750.000],
  ["TopMetal1", 965.160, 950.000],
  ["TopMetal1", 965.160, 1150.000],
  ["TopMetal1", 965.160, 1350.000],
  ["TopMetal1", 965.160, 1550.000],
  ["TopMetal1", 965.160, 1750.000],
  ["TopMetal1", 1040.760, 150.000],
  ["TopMetal1", 1040.760, 350.000],
  ["TopMetal1", 1040.760, 550.000],
  ["TopMetal1", 1040.760, 750.000],
  ["TopMetal1", 1040.760, 950.000],
  ["TopMetal1", 1040.760, 1150.000],
  ["TopMetal1", 1040.760, 1350.000],
  ["TopMetal1", 1040.760, 1550.000],
  ["TopMetal1", 1040.760, 1750.000],
  ["TopMetal1", 1116.360, 150.000],
  ["TopMetal1", 1116.360, 350.000],
  ["TopMetal1", 1116.360, 550.000],
  ["TopMetal1", 1116.360, 750.000],
  ["TopMetal1", 1116.360, 950.000],
  ["TopMetal1", 1116.360, 1150.000],
  ["TopMetal1", 1116.360, 1350.000],
  ["TopMetal1", 1116.360, 1550.000],
  ["TopMetal1", 1116.360, 1750.000],
  ["TopMetal1", 1191.960, 150.000],
  ["TopMetal1", 1191.960, 350.000],
  ["TopMetal1", 1191.960, 550.000],
  ["TopMetal1", 1191.960, 750.000],
  ["TopMetal1", 1191.960, 950.000],
  ["TopMetal1", 1191.960, 1150.000],
  ["TopMetal1", 1191.960, 1350.000],
  ["TopMetal1", 1191.960, 1550.000],
  ["TopMetal1", 1191.960, 1750.000],
  ["TopMetal1", 1267.560, 150.000],
  ["TopMetal1", 1267.560, 350.000],
  ["TopMetal1", 1267.560, 550.000],
  ["TopMetal1", 1267.560, 750.000],
  ["TopMetal1", 1267.560, 950.000],
  ["TopMetal1", 1267.560, 1150.000],
  ["TopMetal1", 1267.560, 1350.000],
  ["TopMetal1", 1267.560, 1550.000],
  ["TopMetal1", 1267.560, 1750.000],
  ["TopMetal1", 1343.160, 150.000],
  ["TopMetal1", 1343.160, 350.000],
  ["TopMetal1", 1343.160, 550.000],
  ["TopMetal1", 1343.160, 750.000],
  ["TopMetal1", 1343.160, 950.000],
  ["TopMetal1", 1343.160, 1150.000],
  ["TopMetal1", 1343.160, 1350.000],
  ["TopMetal1", 1343.160, 1550.000],
  ["TopMetal1", 1343.160, 1750.000],
  ["TopMetal1", 1418.760, 150.000],
  ["TopMetal1", 1418.760, 350.000],
  ["TopMetal1", 1418.760, 550.000],
  ["TopMetal1", 1418.760, 750.000],
  ["TopMetal1", 1418.760, 950.000],
  ["TopMetal1", 1418.760, 1150.000],
  ["TopMetal1", 1418.760, 1350.000],
  ["TopMetal1", 1418.760, 1550.000],
  ["TopMetal1", 1418.760, 1750.000],
  ["TopMetal1", 1494.360, 150.000],
  ["TopMetal1", 1494.360, 350.000],
  ["TopMetal1", 1494.360, 550.000],
  ["TopMetal1", 1494.360, 750.000],
  ["TopMetal1", 1494.360, 950.000],
  ["TopMetal1", 1494.360, 1150.000],
  ["TopMetal1", 1494.360, 1350.000],
  ["TopMetal1", 1494.360, 1550.000],
  ["TopMetal1", 1494.360, 1750.000],
  ["TopMetal1", 1569.960, 150.000],
  ["TopMetal1", 1569.960, 350.000],
  ["TopMetal1", 1569.960, 550.000],
  ["TopMetal1", 1569.960, 750.000],
  ["TopMetal1", 1569.960, 950.000],
  ["TopMetal1", 1569.960, 1150.000],
  ["TopMetal1", 1569.960, 1350.000],
  ["TopMetal1", 1569.960, 1550.000],
  ["TopMetal1", 1569.960, 1750.000],
  ["TopMetal1", 1645.560, 150.000],
  ["TopMetal1", 1645.560, 350.000],
  ["TopMetal1", 1645.560, 550.000],
  ["TopMetal1", 1645.560, 750.000],
  ["TopMetal1", 1645.560, 950.000],
  ["TopMetal1", 1645.560, 1150.000],
  ["TopMetal1", 1645.560, 1350.000],
  ["TopMetal1", 1645.560, 1550.000],
  ["TopMetal1", 1645.560, 1750.000],
  ["TopMetal1", 1721.160, 150.000],
  ["TopMetal1", 1721.160, 350.000],
  ["TopMetal1", 1721.160, 550.000],
  ["TopMetal1", 1721.160, 750.000],
  ["TopMetal1", 1721.160, 950.000],
  ["TopMetal1", 1721.160, 1150.000],
  ["TopMetal1", 1721.160, 1350.000],
  ["TopMetal1", 1796.760, 150.000],
  ["TopMetal1", 1796.760, 350.000],
  ["TopMetal1", 1796.760, 550.000],
  ["TopMetal1", 1796.760, 750.000],
  ["TopMetal1", 1796.760, 950.000],
  ["TopMetal1", 1796.760, 1150.000],
  ["TopMetal1", 1796.760, 1350.000],
  ["TopMetal1", 1872.360, 150.000],
  ["TopMetal1", 1872.360, 350.000],
  ["TopMetal1", 1872.360, 550.000],
  ["TopMetal1", 1872.360, 750.000],
  ["TopMetal1", 1872.360, 950.000],
  ["TopMetal1", 1872.360, 1150.000],
  ["TopMetal1", 1872.360, 1350.000],
  ["TopMetal1", 1947.960, 150.000],
  ["TopMetal1", 1947.960, 350.000],
  ["TopMetal1", 1947.960, 550.000],
  ["TopMetal1", 1947.960, 750.000],
  ["TopMetal1", 1947.960, 950.000],
  ["TopMetal1", 1947.960, 1150.000],
  ["TopMetal1", 1947.960, 1350.000],
  ["TopMetal1", 2023.560, 150.000],
  ["TopMetal1", 2023.560, 350.000],
  ["TopMetal1", 2023.560, 550.000],
  ["TopMetal1", 2023.560, 750.000],
  ["TopMetal1", 2023.560, 950.000],
  ["TopMetal1", 2023.560, 1150.000],
  ["TopMetal1", 2023.560, 1350.000],
  ["TopMetal1", 2099.160, 150.000],
  ["TopMetal1", 2099.160, 350.000],
  ["TopMetal1", 2099.160, 550.000],
  ["TopMetal1", 2099.160, 750.000],
  ["TopMetal1", 2099.160, 950.000],
  ["TopMetal1", 2099.160, 1150.000],
  ["TopMetal1", 2099.160, 1350.000],
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/havel_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/havel_trk_shift.sdc"]

# LANE FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i.wr_gray", "u_lane_q.wr_gray"]
reason = "Gray-coded FIFO write pointer, one bit changes per lane edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_i.u_rst_lane.stage2", "u_lane_q.u_rst_lane.stage2"]
reason = "lane reset level from the lane's own reset synchronizer, seen in the core through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_lane_i.fifo_word*", "u_lane_q.fifo_word*"]
reason = "FIFO words are read only below the synchronized write pointer, so they hold while read"

# HOST HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_running", "u_regs.settle_count"]
reason = "host and core reset levels, each seen by the other side through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.read_hold"]
reason = "address, data and read word are held by the handshake until the other side has taken them"

# RESET PINS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane_i_n", "rst_lane_q_n", "rst_host_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane_i_n", "rst_lane_q_n", "rst_host_n"]
modes = ["shift"]
reason = "in shift the test bypass gives each reset pin every clear of its own domain, timed from the pin"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["host_wdata[24]", "host_wdata[25]", "host_wdata[26]", "host_wdata[27]", "host_wdata[28]", "host_wdata[29]", "host_wdata[30]", "host_wdata[31]"]
reason = "no writable register field lies above bit 23, so the top byte of a host write is not stored"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
