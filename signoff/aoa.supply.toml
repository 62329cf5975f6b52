# Feed points of the supplies where the chip's TopMetal2 straps cross the
# block's TopMetal1 straps. Written by flow/supply_sources.tcl from the final DEF.
[power.sources]
VDD = [
  ["TopMetal1", 66.760, 75.000],
  ["TopMetal1", 142.360, 75.000],
  ["TopMetal1", 217.960, 75.000],
  ["TopMetal1", 293.560, 75.000],
  ["TopMetal1", 369.160, 75.000],
  ["TopMetal1", 444.760, 75.000],
  ["TopMetal1", 520.360, 75.000],
  ["TopMetal1", 595.960, 75.000],
  ["TopMetal1", 671.560, 75.000],
  ["TopMetal1", 747.160, 75.000],
  ["TopMetal1", 822.760, 75.000],
  ["TopMetal1", 898.360, 75.000],
  ["TopMetal1", 973.960, 75.000],
  ["TopMetal1", 1049.560, 75.000],
  ["TopMetal1", 1125.160, 75.000],
  ["TopMetal1", 1200.760, 75.000],
  ["TopMetal1", 1276.360, 75.000],
  ["TopMetal1", 1351.960, 75.000],
  ["TopMetal1", 1427.560, 75.000],
  ["TopMetal1", 1503.160, 75.000],
  ["TopMetal1", 1578.760, 75.000],
  ["TopMetal1", 1654.360, 75.000],
  ["TopMetal1", 1729.960, 75.000],
  ["TopMetal1", 1805.560, 75.000],
  ["TopMetal1", 1881.160, 75.000],
  ["TopMetal1", 1956.760, 75.000],
  ["TopMetal1", 2032.360, 75.000],
  ["TopMetal1", 2107.960, 75.000],
  ["TopMetal1", 2183.560, 75.000],
  ["TopMetal1", 2259.160, 75.000],
  ["TopMetal1", 2334.760, 75.000],
  ["TopMetal1", 2410.360, 75.000],
  ["TopMetal1", 2485.960, 75.000],
  ["TopMetal1", 2561.560, 75.000],
  ["TopMetal1", 2637.160, 75.000],
  ["TopMetal1", 2712.760, 75.000],
  ["TopMetal1", 2788.360, 75.000],
  ["TopMetal1", 66.760, 225.000],
  ["TopMetal1", 142.360, 225.000],
  ["TopMetal1", 217.960, 225.000],
  ["TopMetal1", 293.560, 225.000],
  ["TopMetal1", 369.160, 225.000],
  ["TopMetal1", 444.760, 225.000],
  ["TopMetal1", 520.360, 225.000],
  ["TopMetal1", 595.960, 225.000],
  ["TopMetal1", 671.560, 225.000],
  ["TopMetal1", 747.160, 225.000],
  ["TopMetal1", 822.760, 225.000],
  ["TopMetal1", 898.360, 225.000],
  ["TopMetal1", 973.960, 225.000],
  ["TopMetal1", 1049.560, 225.000],
  ["TopMetal1", 1125.160, 225.000],
  ["TopMetal1", 1200.760, 225.000],
  ["TopMetal1", 1276.360, 225.000],
  ["TopMetal1", 1351.960, 225.000],
  ["TopMetal1", 1427.560, 225.000],
  ["TopMetal1", 1503.160, 225.000],
  ["TopMetal1", 1578.760, 225.000],
  ["TopMetal1", 1654.360, 225.000],
  ["TopMetal1", 1729.960, 225.000],
  ["TopMetal1", 1805.560, 225.000],
  ["TopMetal1", 1881.160, 225.000],
  ["TopMetal1", 1956.760, 225.000],
  ["TopMetal1", 2032.360, 225.000],
  ["TopMetal1", 2107.960, 225.000],
  ["TopMetal1", 2183.560, 225.000],
  ["TopMetal1", 2259.160, 225.000],
  ["TopMetal1", 2334.760, 225.000],
  ["TopMetal1", 2410.360, 225.000],
  ["TopMetal1", 2485.960, 225.000],
  ["TopMetal1", 2561.560, 225.000],
  ["TopMetal1", 2637.160, 225.000],
  ["TopMetal1", 2712.760, 225.000],
  ["TopMetal1", 2788.360, 225.000],
  ["TopMetal1", 66.760, 375.000],
  ["TopMetal1", 142.360, 375.000],
  ["TopMetal1", 217.960, 375.000],
  ["TopMetal1", 293.560, 375.000],
  ["TopMetal1", 369.160, 375.000],
  ["TopMetal1", 444.760, 375.000],
  ["TopMetal1", 520.360, 375.000],
  ["TopMetal1", 595.960, 375.000],
  ["TopMetal1", 671.560, 375.000],
  ["TopMetal1", 747.160, 375.000],
  ["TopMetal1", 822.760, 375.000],
  ["TopMetal1", 898.360, 375.000],
  ["TopMetal1", 973.960, 375.000],
  ["TopMetal1", 1049.560, 375.000],
  ["TopMetal1", 1125.160, 375.000],
  ["TopMetal1", 1200.760, 375.000],
  ["TopMetal1", 1276.360, 375.000],
  ["TopMetal1", 1351.960, 375.000],
  ["TopMetal1", 1427.560, 375.000],
  ["TopMetal1", 1503.160, 375.000],
  ["TopMetal1", 1578.760, 375.000],
  ["TopMetal1", 1654.360, 375.000],
  ["TopMetal1", 1729.960, 375.000],
  ["TopMetal1", 1805.560, 375.000],
  ["TopMetal1", 1881.160, 375.000],
  ["TopMetal1", 1956.760, 375.000],
  ["TopMetal1", 2032.360, 375.000],
  ["TopMetal1", 2107.960, 375.000],
  ["TopMetal1", 2183.560, 375.000],
  ["TopMetal1", 2259.160, 375.000],
  ["TopMetal1", 2334.760, 375.000],
  ["TopMetal1", 2410.360, 375.000],
  ["TopMetal1", 2485.960, 375.000],
  ["TopMetal1", 2561.560, 375.000],
  ["TopMetal1", 2637.160, 375.000],
  ["TopMetal1", 2712.760, 375.000],
  ["TopMetal1", 2788.360, 375.000],
  ["TopMetal1", 66.760, 525.000],
  ["TopMetal1", 142.360, 525.000],
  ["TopMetal1", 217.960, 525.000],
  ["TopMetal1", 293.560, 525.000],
  ["TopMetal1", 369.160, 525.000],
  ["TopMetal1", 444.760, 525.000],
  ["TopMetal1", 520.360, 525.000],
  ["TopMetal1", 595.960, 525.000],
  ["TopMetal1", 671.560, 525.000],
  ["TopMetal1", 747.160, 525.000],
  ["TopMetal1", 822.760, 525.000],
  ["TopMetal1", 898.360, 525.000],
  ["TopMetal1", 973.960, 525.000],
  ["TopMetal1", 1049.560, 525.000],
  ["TopMetal1", 1125.160, 525.000],
  ["TopMetal1", 1200.760, 525.000],
  ["TopMetal1", 1276.360, 525.000],
  ["TopMetal1", 1351.960, 525.000],
  ["TopMetal1", 1427.560, 525.000],
  ["TopMetal1", 1503.160, 525.000],
  ["TopMetal1", 1578.760, 525.000],
  ["TopMetal1", 1654.360, 525.000],
  ["TopMetal1", 1729.960, 525.000],
  ["TopMetal1", 1805.560, 525.000],
  ["TopMetal1", 1881.160, 525.000],
  ["TopMetal1", 1956.760, 525.000],
  ["TopMetal1", 2032.360, 525.000],
  ["TopMetal1", 2107.960, 525.000],
  ["TopMetal1", 2183.560, 525.000],
  ["TopMetal1", 2259.160, 525.000],
  ["TopMetal1", 2334.760, 525.000],
  ["TopMetal1", 2410.360, 525.000],
  ["TopMetal1", 2485.960, 525.000],
  ["TopMetal1", 2561.560, 525.000],
  ["TopMetal1", 2637.160, 525.000],
  ["TopMetal1", 2712.760, 525.000],
  ["TopMetal1", 2788.360, 525.000],
  ["TopMetal1", 66.760, 675.000],
  ["TopMetal1", 142.360, 675.000],
  ["TopMetal1", 217.960, 675.000],
  ["TopMetal1", 293.560, 675.000],
  ["TopMetal1", 369.160, 675.000],
  ["TopMetal1", 444.760, 675.000],
  ["TopMetal1", 520.360, 675.000],
  ["TopMetal1", 595.960, 675.000],
  ["TopMetal1", 671.560, 675.000],
  ["TopMetal1", 747.160, 675.000],
  ["TopMetal1", 822.760, 675.000],
  ["TopMetal1", 898.360, 675.000],
  ["TopMetal1", 973.960, 675.000],
  ["TopMetal1", 1049.560, 675.000],
  ["TopMetal1", 1125.160, 675.000],
  ["TopMetal1", 1200.760, 675.000],
  ["TopMetal1", 1276.360, 675.000],
  ["TopMetal1", 1351.960, 675.000],
  ["TopMetal1", 1427.560, 675.000],
  ["TopMetal1", 1503.160, 675.000],
  ["TopMetal1", 1578.760, 675.000],
  ["TopMetal1", 1654.360, 675.000],
  ["TopMetal1", 1729.960, 675.000],
  ["TopMetal1", 1805.560, 675.000],
  ["TopMetal1", 1881.160, 675.000],
  ["TopMetal1", 1956.760, 675.000],
  ["TopMetal1", 2032.360, 675.000],
  ["TopMetal1", 2107.960, 675.000],
  ["TopMetal1", 2183.560, 675.000],
  ["TopMetal1", 2259.160, 675.000],
  ["TopMetal1", 2334.760, 675.000],
  ["TopMetal1", 2410.360, 675.000],
  ["TopMetal1", 2485.960, 675.000],
  ["TopMetal1", 2561.560, 675.000],
  ["TopMetal1", 2637.160, 675.000],
  ["TopMetal1", 2712.760, 675.000],
  ["TopMetal1", 2788.360, 675.000],
  ["TopMetal1", 66.760, 825.000],
  ["TopMetal1", 142.360, 825.000],
  ["TopMetal1", 217.960, 825.000],
  ["TopMetal1", 293.560, 825.000],
  ["TopMetal1", 369.160, 825.000],
  ["TopMetal1", 444.760, 825.000],
  ["TopMetal1", 520.360, 825.000],
  ["TopMetal1", 595.960, 825.000],
  ["TopMetal1", 671.560, 825.000],
  ["TopMetal1", 747.160, 825.000],
  ["TopMetal1", 822.760, 825.000],
  ["TopMetal1", 898.360, 825.000],
  ["TopMetal1", 973.960, 825.000],
  ["TopMetal1", 1049.560, 825.000],
  ["TopMetal1", 1125.160, 825.000],
  ["TopMetal1", 1200.760, 825.000],
  ["TopMetal1", 1276.360, 825.000],
  ["TopMetal1", 1351.960, 825.000],
  ["TopMetal1", 1427.560, 825.000],
  ["TopMetal1", 1503.160, 825.000],
  ["TopMetal1", 1578.760, 825.000],
  ["TopMetal1", 1654.360, 825.000],
  ["TopMetal1", 1729.960, 825.000],
  ["TopMetal1", 1805.560, 825.000],
  ["TopMetal1", 1881.160, 825.000],
  ["TopMetal1", 1956.760, 825.000],
  ["TopMetal1", 2032.360, 825.000],
  ["TopMetal1", 2107.960, 825.000],
  ["TopMetal1", 2183.560, 825.000],
  ["TopMetal1", 2259.160, 825.000],
  ["TopMetal1", 2334.760, 825.000],
  ["TopMetal1", 2410.360, 825.000],
  ["TopMetal1", 2485.960, 825.000],
  ["TopMetal1", 2561.560, 825.000],
  ["TopMetal1", 2637.160, 825.000],
  ["TopMetal1", 2712.760, 825.000],
  ["TopMetal1", 2788.360, 825.000],
  ["TopMetal1", 66.760, 975.000],
  ["TopMetal1", 142.360, 975.000],
  ["TopMetal1", 217.960, 975.000],
  ["TopMetal1", 293.560, 975.000],
  ["TopMetal1", 369.160, 975.000],
  ["TopMetal1", 444.760, 975.000],
  ["TopMetal1", 520.360, 975.000],
  ["TopMetal1", 595.960, 975.000],
  ["TopMetal1", 671.560, 975.000],
  ["TopMetal1", 747.160, 975.000],
  ["TopMetal1", 822.760, 975.000],
  ["TopMetal1", 898.360, 975.000],
  ["TopMetal1", 973.960, 975.000],
  ["TopMetal1", 1049.560, 975.000],
  ["TopMetal1", 1125.160, 975.000],
  ["TopMetal1", 1200.760, 975.000],
  ["TopMetal1", 1276.360, 975.000],
  ["TopMetal1", 1351.960, 975.000],
  ["TopMetal1", 1427.560, 975.000],
  ["TopMetal1", 1503.160, 975.000],
  ["TopMetal1", 1578.760, 975.000],
  ["TopMetal1", 1654.360, 975.000],
  ["TopMetal1", 1729.960, 975.000],
  ["TopMetal1", 1805.560, 975.000],
  ["TopMetal1", 1881.160, 975.000],
  ["TopMetal1", 1956.760, 975.000],
  ["TopMetal1", 2032.360, 975.000],
  ["TopMetal1", 2107.960, 975.000],
  ["TopMetal1", 2183.560, 975.000],
  ["TopMetal1", 2259.160, 975.000],
  ["TopMetal1", 2334.760, 975.000],
  ["TopMetal1", 2410.360, 975.000],
  ["TopMetal1", 2485.960, 975.000],
  ["TopMetal1", 2561.560, 975.000],
  ["TopMetal1", 2637.160, 975.000],
  ["TopMetal1", 2712.760, 975.000],
  ["TopMetal1", 2788.360, 975.000],
  ["TopMetal1", 66.760, 1125.000],
  ["TopMetal1", 142.360, 1125.000],
  ["TopMetal1", 217.960, 1125.000],
  ["TopMetal1", 293.560, 1125.000],
  ["TopMetal1", 369.160, 1125.000],
  ["TopMetal1", 444.760, 1125.000],
  ["TopMetal1", 520.360, 1125.000],
  ["TopMetal1", 595.960, 1125.000],
  ["TopMetal1", 671.560, 1125.000],
  ["TopMetal1", 747.160, 1125.000],
  ["TopMetal1", 822.760, 1125.000],
  ["TopMetal1", 898.360, 1125.000],
  ["TopMetal1", 973.960, 1125.000],
  ["TopMetal1", 1049.560, 1125.000],
  ["TopMetal1", 1125.160, 1125.000],
  ["TopMetal1", 1200.760, 1125.000],
  ["TopMetal1", 1276.360, 1125.000],
  ["TopMetal1", 1351.960, 1125.000],
  ["TopMetal1", 1427.560, 1125.000],
  ["TopMetal1", 1503.160, 1125.000],
  ["TopMetal1", 1578.760, 1125.000],
  ["TopMetal1", 1654.360, 1125.000],
  ["TopMetal1", 1729.960, 1125.000],
  ["TopMetal1", 1805.560, 1125.000],
  ["TopMetal1", 1881.160, 1125.000],
  ["TopMetal1", 1956.760, 1125.000],
  ["TopMetal1", 2032.360, 1125.000],
  ["TopMetal1", 2107.960, 1125.000],
  ["TopMetal1", 2183.560, 1125.000],
  ["TopMetal1", 2259.160, 1125.000],
  ["TopMetal1", 2334.760, 1125.000],
  ["TopMetal1", 2410.360, 1125.000],
  ["TopMetal1", 2485.960, 1125.000],
  ["TopMetal1", 2561.560, 1125.000],
  ["TopMetal1", 2637.160, 1125.000],
  ["TopMetal1", 2712.760, 1125.000],
  ["TopMetal1", 2788.360, 1125.000],
  ["TopMetal1", 66.760, 1275.000],
  ["TopMetal1", 142.360, 1275.000],
  ["TopMetal1", 217.960, 1275.000],
  ["TopMetal1", 293.560, 1275.000],
  ["TopMetal1", 369.160, 1275.000],
  ["TopMetal1", 444.760, 1275.000],
  ["TopMetal1", 520.360, 1275.000],
  ["TopMetal1", 595.960, 1275.000],
  ["TopMetal1", 671.560, 1275.000],
  ["TopMetal1", 747.160, 1275.000],
  ["TopMetal1", 822.760, 1275.000],
  ["TopMetal1", 898.360, 1275.000],
  ["TopMetal1", 973.960, 1275.000],
  ["TopMetal1", 1049.560, 1275.000],
  ["TopMetal1", 1125.160, 1275.000],
  ["TopMetal1", 1200.760, 1275.000],
  ["TopMetal1", 1276.360, 1275.000],
  ["TopMetal1", 1351.960, 1275.000],
  ["TopMetal1", 1427.560, 1275.000],
  ["TopMetal1", 1503.160, 1275.000],
  ["TopMetal1", 1578.760, 1275.000],
  ["TopMetal1", 1654.360, 1275.000],
  ["TopMetal1", 1729.960, 1275.000],
  ["TopMetal1", 1805.560, 1275.000],
  ["TopMetal1", 1881.160, 1275.000],
  ["TopMetal1", 1956.760, 1275.000],
  ["TopMetal1", 2032.360, 1275.000],
  ["TopMetal1", 2107.960, 1275.000],
  ["TopMetal1", 2183.560, 1275.000],
  ["TopMetal1", 2259.160, 1275.000],
  ["TopMetal1", 2334.760, 1275.000],
  ["TopMetal1", 2410.360, 1275.000],
  ["TopMetal1", 2485.960, 1275.000],
  ["TopMetal1", 2561.560, 1275.000],
  ["TopMetal1", 2637.160, 1275.000],
  ["TopMetal1", 2712.760, 1275.000],
  ["TopMetal1", 2788.360, 1275.000],
  ["TopMetal1", 66.760, 1425.000],
  ["TopMetal1", 142.360, 1425.000],
  ["TopMetal1", 217.960, 1425.000],
  ["TopMetal1", 293.560, 1425.000],
  ["TopMetal1", 369.160, 1425.000],
  ["TopMetal1", 444.760, 1425.000],
  ["TopMetal1", 520.360, 1425.000],
  ["TopMetal1", 595.960, 1425.000],
  ["TopMetal1", 671.560, 1425.000],
  ["TopMetal1", 747.160, 1425.000],
  ["TopMetal1", 822.760, 1425.000],
  ["TopMetal1", 898.360, 1425.000],
  ["TopMetal1", 973.960, 1425.000],
  ["TopMetal1", 1049.560, 1425.000],
  ["TopMetal1", 1125.160, 1425.000],
  ["TopMetal1", 1200.760, 1425.000],
  ["TopMetal1", 1276.360, 1425.000],
  ["TopMetal1", 1351.960, 1425.000],
  ["TopMetal1", 1427.560, 1425.000],
  ["TopMetal1", 1503.160, 1425.000],
  ["TopMetal1", 1578.760, 1425.000],
  ["TopMetal1", 1654.360, 1425.000],
  ["TopMetal1", 1729.960, 1425.000],
  ["TopMetal1", 1805.560, 1425.000],
  ["TopMetal1", 1881.160, 1425.000],
  ["TopMetal1", 1956.760, 1425.000],
  ["TopMetal1", 2032.360, 1425.000],
  ["TopMetal1", 2107.960, 1425.000],
  ["TopMetal1", 2183.560, 1425.000],
  ["TopMetal1", 2259.160, 1425.000],
  ["TopMetal1", 2334.760, 1425.000],
  ["TopMetal1", 2410.360, 1425.000],
  ["TopMetal1", 2485.960, 1425.000],
  ["TopMetal1", 2561.560, 1425.000],
  ["TopMetal1", 2637.160, 1425.000],
  ["TopMetal1", 2712.760, 1425.000],
  ["TopMetal1", 2788.360, 1425.000],
  ["TopMetal1", 66.760, 1575.000],
  ["TopMetal1", 142.360, 1575.000],
  ["TopMetal1", 217.960, 1575.000],
  ["TopMetal1", 293.560, 1575.000],
  ["TopMetal1", 369.160, 1575.000],
  ["TopMetal1", 444.760, 1575.000],
  ["TopMetal1", 520.360, 1575.000],
  ["TopMetal1", 595.960, 1575.000],
  ["TopMetal1", 671.560, 1575.000],
  ["TopMetal1", 747.160, 1575.000],
  ["TopMetal1", 822.760, 1575.000],
  ["TopMetal1", 898.360, 1575.000],
  ["TopMetal1", 973.960, 1575.000],
  ["TopMetal1", 1049.560, 1575.000],
  ["TopMetal1", 1125.160, 1575.000],
  ["TopMetal1", 1200.760, 1575.000],
  ["TopMetal1", 1276.360, 1575.000],
  ["TopMetal1", 1351.960, 1575.000],
  ["TopMetal1", 1427.560, 1575.000],
  ["TopMetal1", 1503.160, 1575.000],
  ["TopMetal1", 1578.760, 1575.000],
  ["TopMetal1", 1654.360, 1575.000],
  ["TopMetal1", 1729.960, 1575.000],
  ["TopMetal1", 1805.560, 1575.000],
  ["TopMetal1", 1881.160, 1575.000],
  ["TopMetal1", 1956.760, 1575.000],
  ["TopMetal1", 2032.360, 1575.000],
  ["TopMetal1", 2107.960, 1575.000],
  ["TopMetal1", 2183.560, 1575.000],
  ["TopMetal1", 2259.160, 1575.000],
  ["TopMetal1", 2334.760, 1575.000],
  ["TopMetal1", 2410.360, 1575.000],
  ["TopMetal1", 2485.960, 1575.000],
  ["TopMetal1", 2561.560, 1575.000],
  ["TopMetal1", 2637.160, 1575.000],
  ["TopMetal1", 2712.760, 1575.000],
  ["TopMetal1", 2788.360, 1575.000],
]
VSS = [
  ["TopMetal1", 28.960, 150.000],
  ["TopMetal1", 104.560, 150.000],
  ["TopMetal1", 180.160, 150.000],
  ["TopMetal1", 255.760, 150.000],
  ["TopMetal1", 331.360, 150.000],
  ["TopMetal1", 406.960, 150.000],
  ["TopMetal1", 482.560, 150.000],
  ["TopMetal1", 558.160, 150.000],
  ["TopMetal1", 633.760, 150.000],
  ["TopMetal1", 709.360, 150.000],
  ["TopMetal1", 784.960, 150.000],
  ["TopMetal1", 860.560, 150.000],
  ["TopMetal1", 936.160, 150.000],
  ["TopMetal1", 1011.760, 150.000],
  ["TopMetal1", 1087.360, 150.000],
  ["TopMetal1", 1162.960, 150.000],
  ["TopMetal1", 1238.560, 150.000],
  ["TopMetal1", 1314.160, 150.000],
  ["TopMetal1", 1389.760, 150.000],
  ["TopMetal1", 1465.360, 150.000],
  ["TopMetal1", 1540.960, 150.000],
  ["TopMetal1", 1616.560, 150.000],
  ["TopMetal1", 1692.160, 150.000],
  ["TopMetal1", 1767.760, 150.000],
  ["TopMetal1", 1843.360, 150.000],
  ["TopMetal1", 1918.960, 150.000],
  ["TopMetal1", 1994.560, 150.000],
  ["TopMetal1", 2070.160, 150.000],
  ["TopMetal1", 2145.760, 150.000],
  ["TopMetal1", 2221.360, 150.000],
  ["TopMetal1", 2296.960, 150.000],
  ["TopMetal1", 2372.560, 150.000],
  ["TopMetal1", 2448.160, 150.000],
  ["TopMetal1", 2523.760, 150.000],
  ["TopMetal1", 2599.360, 150.000],
  ["TopMetal1", 2674.960, 150.000],
  ["TopMetal1", 2750.560, 150.000],
  ["TopMetal1", 28.960, 300.000],
  ["TopMetal1", 104.560, 300.000],
  ["TopMetal1", 180.160, 300.000],
  ["TopMetal1", 255.760, 300.000],
  ["TopMetal1", 331.360, 300.000],
  ["TopMetal1", 406.960, 300.000],
  ["TopMetal1", 482.560, 300.000],
  ["TopMetal1", 558.160, 300.000],
  ["TopMetal1", 633.760, 300.000],
  ["TopMetal1", 709.360, 300.000],
  ["TopMetal1", 784.960, 300.000],
  ["TopMetal1", 860.560, 300.000],
  ["TopMetal1", 936.160, 300.000],
  ["TopMetal1", 1011.760, 300.000],
  ["TopMetal1", 1087.360, 300.000],
  ["TopMetal1", 1162.960, 300.000],
  ["TopMetal1", 1238.560, 300.000],
  ["TopMetal1", 1314.160, 300.000],
  ["TopMetal1", 1389.760, 300.000],
  ["TopMetal1", 1465.360, 300.000],
  ["TopMetal1", 1540.960, 300.000],
  ["TopMetal1", 1616.560, 300.000],
  ["TopMetal1", 1692.160, 300.000],
  ["TopMetal1", 1767.760, 300.000],
  ["TopMetal1", 1843.360, 300.000],
  ["TopMetal1", 1918.960, 300.000],
  ["TopMetal1", 1994.560, 300.000],
  ["TopMetal1", 2070.160, 300.000],
  ["TopMetal1", 2145.760, 300.000],
  ["TopMetal1", 2221.360, 300.000],
  ["TopMetal1", 2296.960, 300.000],
  ["TopMetal1", 2372.560, 300.000],
  ["TopMetal1", 2448.160, 300.000],
  ["TopMetal1", 2523.760, 300.000],
  ["TopMetal1", 2599.360, 300.000],
  ["TopMetal1", 2674.960, 300.000],
  ["TopMetal1", 2750.560, 300.000],
  ["TopMetal1", 28.960, 450.000],
  ["TopMetal1", 104.560, 450.000],
  ["TopMetal1", 180.160, 450.000],
  ["TopMetal1", 255.760, 450.000],
  ["TopMetal1", 331.360, 450.000],
  ["TopMetal1", 406.960, 450.000],
  ["TopMetal1", 482.560, 450.000],
  ["TopMetal1", 558.160, 450.000],
  ["TopMetal1", 633.760, 450.000],
  ["TopMetal1", 709.360, 450.000],
  ["TopMetal1", 784.960, 450.000],
  ["TopMetal1", 860.560, 450.000],
  ["TopMetal1", 936.160, 450.000],
  ["TopMetal1", 1011.760, 450.000],
  ["TopMetal1", 1087.360, 450.000],
  ["TopMetal1", 1162.960, 450.000],
  ["TopMetal1", 1238.560, 450.000],
  ["TopMetal1", 1314.160, 450.000],
  ["TopMetal1", 1389.760, 450.000],
  ["TopMetal1", 1465.360, 450.000],
  ["TopMetal1", 1540.960, 450.000],
  ["TopMetal1", 1616.560, 450.000],
  ["TopMetal1", 1692.160, 450.000],
  ["TopMetal1", 1767.760, 450.000],
  ["TopMetal1", 1843.360, 450.000],
  ["TopMetal1", 1918.960, 450.000],
  ["TopMetal1", 1994.560, 450.000],
  ["TopMetal1", 2070.160, 450.000],
  ["TopMetal1", 2145.760, 450.000],
  ["TopMetal1", 2221.360, 450.000],
  ["TopMetal1", 2296.960, 450.000],
  ["TopMetal1", 2372.560, 450.000],
  ["TopMetal1", 2448.160, 450.000],
  ["TopMetal1", 2523.760, 450.000],
  ["TopMetal1", 2599.360, 450.000],
  ["TopMetal1", 2674.960, 450.000],
  ["TopMetal1", 2750.560, 450.000],
  ["TopMetal1", 28.960, 600.000],
  ["TopMetal1", 104.560, 600.000],
  ["TopMetal1", 180.160, 600.000],
  ["TopMetal1", 255.760, 600.000],
  ["TopMetal1", 331.360, 600.000],
  ["TopMetal1", 406.960, 600.000],
  ["TopMetal1", 482.560, 600.000],
  ["TopMetal1", 558.160, 600.000],
  ["TopMetal1", 633.760, 600.000],
  ["TopMetal1", 709.360, 600.000],
  ["TopMetal1", 784.960, 600.000],
  ["TopMetal1", 860.560, 600.000],
  ["TopMetal1", 936.160, 600.000],
  ["TopMetal1", 1011.760, 600.000],
  ["TopMetal1", 1087.360, 600.000],
  ["TopMetal1", 1162.960, 600.000],
  ["TopMetal1", 1238.560, 600.000],
  ["TopMetal1", 1314.160, 600.000],
  ["TopMetal1", 1389.760, 600.000],
  ["TopMetal1", 1465.360, 600.000],
  ["TopMetal1", 1540.960, 600.000],
  ["TopMetal1", 1616.560, 600.000],
  ["TopMetal1", 1692.160, 600.000],
  ["TopMetal1", 1767.760, 600.000],
  ["TopMetal1", 1843.360, 600.000],
  ["TopMetal1", 1918.960, 600.000],
  ["TopMetal1", 1994.560, 600.000],
  ["TopMetal1", 2070.160, 600.000],
  ["TopMetal1", 2145.760, 600.000],
  ["TopMetal1", 2221.360, 600.000],
  ["TopMetal1", 2296.960, 600.000],
  ["TopMetal1", 2372.560, 600.000],
  ["TopMetal1", 2448.160, 600.000],
  ["TopMetal1", 2523.760, 600.000],
  ["TopMetal1", 2599.360, 600.000],
  ["TopMetal1", 2674.960, 600.000],
  ["TopMetal1", 2750.560, 600.000],
  ["TopMetal1", 28.960, 750.000],
  ["TopMetal1", 104.560, 750.000],
  ["TopMetal1", 180.160, 750.000],
  ["TopMetal1", 255.760, 750.000],
  ["TopMetal1", 331.360, 750.000],
  ["TopMetal1", 406.960, 750.000],
  ["TopMetal1", 482.560, 750.000],
  ["TopMetal1", 558.160, 750.000],
  ["TopMetal1", 633.760, 750.000],
  ["TopMetal1", 709.360, 750.000],
  ["TopMetal1", 784.960, 750.000],
  ["TopMetal1", 860.560, 750.000],
  ["TopMetal1", 936.160, 750.000],
  ["TopMetal1", 1011.760, 750.000],
  ["TopMetal1", 1087.360, 750.000],
  ["TopMetal1", 1162.960, 750.000],
  ["TopMetal1", 1238.560, 750.000],
  ["TopMetal1", 1314.160, 750.000],
  ["TopMetal1", 1389.760, 750.000],
  ["TopMetal1", 1465.360, 750.000],
  ["TopMetal1", 1540.960, 750.000],
  ["TopMetal1", 1616.560, 750.000],
  ["TopMetal1", 1692.160, 750.000],
  ["TopMetal1", 1767.760, 750.000],
  ["TopMetal1", 1843.360, 750.000],
  ["TopMetal1", 1918.960, 750.000],
  ["TopMetal1", 1994.560, 750.000],
  ["TopMetal1", 2070.160, 750.000],
  ["TopMetal1", 2145.760, 750.000],
  ["TopMetal1", 2221.360, 750.000],
  ["TopMetal1", 2296.960, 750.000],
  ["TopMetal1", 2372.560, 750.000],
  ["TopMetal1", 2448.160, 750.000],
  ["TopMetal1", 2523.760, 750.000],
  ["TopMetal1", 2599.360, 750.000],
  ["TopMetal1", 2674.960, 750.000],
  ["TopMetal1", 2750.560, 750.000],
  ["TopMetal1", 28.960, 900.000],
  ["TopMetal1", 104.560, 900.000],
  ["TopMetal1", 180.160, 900.000],
  ["TopMetal1", 255.760, 900.000],
  ["TopMetal1", 331.360, 900.000],
  ["TopMetal1", 406.960, 900.000],
  ["TopMetal1", 482.560, 900.000],
  ["TopMetal1", 558.160, 900.000],
  ["TopMetal1", 633.760, 900.000],
  ["TopMetal1", 709.360, 900.000],
  ["TopMetal1", 784.960, 900.000],
  ["TopMetal1", 860.560, 900.000],
  ["TopMetal1", 936.160, 900.000],
  ["TopMetal1", 1011.760, 900.000],
  ["TopMetal1", 1087.360, 900.000],
  ["TopMetal1", 1162.960, 900.000],
  ["TopMetal1", 1238.560, 900.000],
  ["TopMetal1", 1314.160, 900.000],
  ["TopMetal1", 1389.760, 900.000],
  ["TopMetal1", 1465.360, 900.000],
  ["TopMetal1", 1540.960, 900.000],
  ["TopMetal1", 1616.560, 900.000],
  ["TopMetal1", 1692.160, 900.000],
  ["TopMetal1", 1767.760, 900.000],
  ["TopMetal1", 1843.360, 900.000],
  ["TopMetal1", 1918.960, 900.000],
  ["TopMetal1", 1994.560, 900.000],
  ["TopMetal1", 2070.160, 900.000],
  ["TopMetal1", 2145.760, 900.000],
  ["TopMetal1", 2221.360, 900.000],
  ["TopMetal1", 2296.960, 900.000],
  ["TopMetal1", 2372.560, 900.000],
  ["TopMetal1", 2448.160, 900.000],
  ["TopMetal1", 2523.760, 900.000],
  ["TopMetal1", 2599.360, 900.000],
  ["TopMetal1", 2674.960, 900.000],
  ["TopMetal1", 2750.560, 900.000],
  ["TopMetal1", 28.960, 1050.000],
  ["TopMetal1", 104.560, 1050.000],
  ["TopMetal1", 180.160, 1050.000],
  ["TopMetal1", 255.760, 1050.000],
  ["TopMetal1", 331.360, 1050.000],
  ["TopMetal1", 406.960, 1050.000],
  ["TopMetal1", 482.560, 1050.000],
  ["TopMetal1", 558.160, 1050.000],
  ["TopMetal1", 633.760, 1050.000],
  ["TopMetal1", 709.360, 1050.000],
  ["TopMetal1", 784.960, 1050.000],
  ["TopMetal1", 860.560, 1050.000],
  ["TopMetal1", 936.160, 1050.000],
  ["TopMetal1", 1011.760, 1050.000],
  ["TopMetal1", 1087.360, 1050.000],
  ["TopMetal1", 1162.960, 1050.000],
  ["TopMetal1", 1238.560, 1050.000],
  ["TopMetal1", 1314.160, 1050.000],
  ["TopMetal1", 1389.760, 1050.000],
  ["TopMetal1", 1465.360, 1050.000],
  ["TopMetal1", 1540.960, 1050.000],
  ["TopMetal1", 1616.560, 1050.000],
  ["TopMetal1", 1692.160, 1050.000],
  ["TopMetal1", 1767.760, 1050.000],
  ["TopMetal1", 1843.360, 1050.000],
  ["TopMetal1", 1918.960, 1050.000],
  ["TopMetal1", 1994.560, 1050.000],
  ["TopMetal1", 2070.160, 1050.000],
  ["TopMetal1", 2145.760, 1050.000],
  ["TopMetal1", 2221.360, 1050.000],
  ["TopMetal1", 2296.960, 1050.000],
  ["TopMetal1", 2372.560, 1050.000],
  ["TopMetal1", 2448.160, 1050.000],
  ["TopMetal1", 2523.760, 1050.000],
  ["TopMetal1", 2599.360, 1050.000],
  ["TopMetal1", 2674.960, 1050.000],
  ["TopMetal1", 2750.560, 1050.000],
  ["TopMetal1", 28.960, 1200.000],
  ["TopMetal1", 104.560, 1200.000],
  ["TopMetal1", 180.160, 1200.000],
  ["TopMetal1", 255.760, 1200.000],
  ["TopMetal1", 331.360, 1200.000],
  ["TopMetal1", 406.960, 1200.000],
  ["TopMetal1", 482.560, 1200.000],
  ["TopMetal1", 558.160, 1200.000],
  ["TopMetal1", 633.760, 1200.000],
  ["TopMetal1", 709.360, 1200.000],
  ["TopMetal1", 784.960, 1200.000],
  ["TopMetal1", 860.560, 1200.000],
  ["TopMetal1", 936.160, 1200.000],
  ["TopMetal1", 1011.760, 1200.000],
  ["TopMetal1", 1087.360, 1200.000],
  ["TopMetal1", 1162.960, 1200.000],
  ["TopMetal1", 1238.560, 1200.000],
  ["TopMetal1", 1314.160, 1200.000],
  ["TopMetal1", 1389.760, 1200.000],
  ["TopMetal1", 1465.360, 1200.000],
  ["TopMetal1", 1540.960, 1200.000],
  ["TopMetal1", 1616.560, 1200.000],
  ["TopMetal1", 1692.160, 1200.000],
  ["TopMetal1", 1767.760, 1200.000],
  ["TopMetal1", 1843.360, 1200.000],
  ["TopMetal1", 1918.960, 1200.000],
  ["TopMetal1", 1994.560, 1200.000],
  ["TopMetal1", 2070.160, 1200.000],
  ["TopMetal1", 2145.760, 1200.000],
  ["TopMetal1", 2221.360, 1200.000],
  ["TopMetal1", 2296.960, 1200.000],
  ["TopMetal1", 2372.560, 1200.000],
  ["TopMetal1", 2448.160, 1200.000],
  ["TopMetal1", 2523.760, 1200.000],
  ["TopMetal1", 2599.360, 1200.000],
  ["TopMetal1", 2674.960, 1200.000],
  ["TopMetal1", 2750.560, 1200.000],
  ["TopMetal1", 28.960, 1350.000],
  ["TopMetal1", 104.560, 1350.000],
  ["TopMetal1", 180.160, 1350.000],
  ["TopMetal1", 255.760, 1350.000],
  ["TopMetal1", 331.360, 1350.000],
  ["TopMetal1", 406.960, 1350.000],
  ["TopMetal1", 482.560, 1350.000],
  ["TopMetal1", 558.160, 1350.000],
  ["TopMetal1", 633.760, 1350.000],
  ["TopMetal1", 709.360, 1350.000],
  ["TopMetal1", 784.960, 1350.000],
  ["TopMetal1", 860.560, 1350.000],
  ["TopMetal1", 936.160, 1350.000],
  ["TopMetal1", 1011.760, 1350.000],
  ["TopMetal1", 1087.360, 1350.000],
  ["TopMetal1", 1162.960, 1350.000],
  ["TopMetal1", 1238.560, 1350.000],
  ["TopMetal1", 1314.160, 1350.000],
  ["TopMetal1", 1389.760, 1350.000],
  ["TopMetal1", 1465.360, 1350.000],
  ["TopMetal1", 1540.960, 1350.000],
  ["TopMetal1", 1616.560, 1350.000],
  ["TopMetal1", 1692.160, 1350.000],
  ["TopMetal1", 1767.760, 1350.000],
  ["TopMetal1", 1843.360, 1350.000],
  ["TopMetal1", 1918.960, 1350.000],
  ["TopMetal1", 1994.560, 1350.000],
  ["TopMetal1", 2070.160, 1350.000],
  ["TopMetal1", 2145.760, 1350.000],
  ["TopMetal1", 2221.360, 1350.000],
  ["TopMetal1", 2296.960, 1350.000],
  ["TopMetal1", 2372.560, 1350.000],
  ["TopMetal1", 2448.160, 1350.000],
  ["TopMetal1", 2523.760, 1350.000],
  ["TopMetal1", 2599.360, 1350.000],
  ["TopMetal1", 2674.960, 1350.000],
  ["TopMetal1", 2750.560, 1350.000],
  ["TopMetal1", 28.960, 1500.000],
  ["TopMetal1", 104.560, 1500.000],
  ["TopMetal1", 180.160, 1500.000],
  ["TopMetal1", 255.760, 1500.000],
  ["TopMetal1", 331.360, 1500.000],
  ["TopMetal1", 406.960, 1500.000],
  ["TopMetal1", 482.560, 1500.000],
  ["TopMetal1", 558.160, 1500.000],
  ["TopMetal1", 633.760, 1500.000],
  ["TopMetal1", 709.360, 1500.000],
  ["TopMetal1", 784.960, 1500.000],
  ["TopMetal1", 860.560, 1500.000],
  ["TopMetal1", 936.160, 1500.000],
  ["TopMetal1", 1011.760, 1500.000],
  ["TopMetal1", 1087.360, 1500.000],
  ["TopMetal1", 1162.960, 1500.000],
  ["TopMetal1", 1238.560, 1500.000],
  ["TopMetal1", 1314.160, 1500.000],
  ["TopMetal1", 1389.760, 1500.000],
  ["TopMetal1", 1465.360, 1500.000],
  ["TopMetal1", 1540.960, 1500.000],
  ["TopMetal1", 1616.560, 1500.000],
  ["TopMetal1", 1692.160, 1500.000],
  ["TopMetal1", 1767.760, 1500.000],
  ["TopMetal1", 1843.360, 1500.000],
  ["TopMetal1", 1918.960, 1500.000],
  ["TopMetal1", 1994.560, 1500.000],
  ["TopMetal1", 2070.160, 1500.000],
  ["TopMetal1", 2145.760, 1500.000],
  ["TopMetal1", 2221.360, 1500.000],
  ["TopMetal1", 2296.960, 1500.000],
  ["TopMetal1", 2372.560, 1500.000],
  ["TopMetal1", 2448.160, 1500.000],
  ["TopMetal1", 2523.760, 1500.000],
  ["TopMetal1", 2599.360, 1500.000],
  ["TopMetal1", 2674.960, 1500.000],
  ["TopMetal1", 2750.560, 1500.000],
  ["TopMetal1", 28.960, 1650.000],
  ["TopMetal1", 104.560, 1650.000],
  ["TopMetal1", 180.160, 1650.000],
  ["TopMetal1", 255.760, 1650.000],
  ["TopMetal1", 331.360, 1650.000],
  ["TopMetal1", 406.960, 1650.000],
  ["TopMetal1", 482.560, 1650.000],
  ["TopMetal1", 558.160, 1650.000],
  ["TopMetal1", 633.760, 1650.000],
  ["TopMetal1", 709.360, 1650.000],
  ["TopMetal1", 784.960, 1650.000],
  ["TopMetal1", 860.560, 1650.000],
  ["TopMetal1", 936.160, 1650.000],
  ["TopMetal1", 1011.760, 1650.000],
  ["TopMetal1", 1087.360, 1650.000],
  ["TopMetal1", 1162.960, 1650.000],
  ["TopMetal1", 1238.560, 1650.000],
  ["TopMetal1", 1314.160, 1650.000],
  ["TopMetal1", 1389.760, 1650.000],
  ["TopMetal1", 1465.360, 1650.000],
  ["TopMetal1", 1540.960, 1650.000],
  ["TopMetal1", 1616.560, 1650.000],
  ["TopMetal1", 1692.160, 1650.000],
  ["TopMetal1", 1767.760, 1650.000],
  ["TopMetal1", 1843.360, 1650.000],
  ["TopMetal1", 1918.960, 1650.000],
  ["TopMetal1", 1994.560, 1650.000],
  ["TopMetal1", 2070.160, 1650.000],
  ["TopMetal1", 2145.760, 1650.000],
  ["TopMetal1", 2221.360, 1650.000],
  ["TopMetal1", 2296.960, 1650.000],
  ["TopMetal1", 2372.560, 1650.000],
  ["TopMetal1", 2448.160, 1650.000],
  ["TopMetal1", 2523.760, 1650.000],
  ["TopMetal1", 2599.360, 1650.000],
  ["TopMetal1", 2674.960, 1650.000],
  ["TopMetal1", 2750.560, 1650.000],
]
