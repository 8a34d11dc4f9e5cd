# Supply feeds in the outline of releases 1.0 to 1.5: the chip's TopMetal2
# straps (a pair every 200 um, VDD at y = 50 + 200k, VSS at y = 150 + 200k)
# cross the block's TopMetal1 straps, and only there. flow/power_sources.py
# lists the points from the routed DEF.
[power]
sources.VDD = [
  ["TopMetal1", 85.080, 50.0],
  ["TopMetal1", 85.080, 250.0],
  ["TopMetal1", 85.080, 450.0],
  ["TopMetal1", 85.080, 650.0],
  ["TopMetal1", 85.080, 850.0],
  ["TopMetal1", 85.080, 1050.0],
  ["TopMetal1", 185.080, 50.0],
  ["TopMetal1", 185.080, 250.0],
  ["TopMetal1", 185.080, 450.0],
  ["TopMetal1", 185.080, 650.0],
  ["TopMetal1", 185.080, 850.0],
  ["TopMetal1", 185.080, 1050.0],
  ["TopMetal1", 285.080, 50.0],
  ["TopMetal1", 285.080, 250.0],
  ["TopMetal1", 285.080, 450.0],
  ["TopMetal1", 285.080, 650.0],
  ["TopMetal1", 285.080, 850.0],
  ["TopMetal1", 285.080, 1050.0],
  ["TopMetal1", 385.080, 50.0],
  ["TopMetal1", 385.080, 250.0],
  ["TopMetal1", 385.080, 450.0],
  ["TopMetal1", 385.080, 650.0],
  ["TopMetal1", 385.080, 850.0],
  ["TopMetal1", 385.080, 1050.0],
  ["TopMetal1", 485.080, 50.0],
  ["TopMetal1", 485.080, 250.0],
  ["TopMetal1", 485.080, 450.0],
  ["TopMetal1", 485.080, 650.0],
  ["TopMetal1", 485.080, 850.0],
  ["TopMetal1", 485.080, 1050.0],
  ["TopMetal1", 585.080, 50.0],
  ["TopMetal1", 585.080, 250.0],
  ["TopMetal1", 585.080, 450.0],
  ["TopMetal1", 585.080, 650.0],
  ["TopMetal1", 585.080, 850.0],
  ["TopMetal1", 585.080, 1050.0],
  ["TopMetal1", 685.080, 50.0],
  ["TopMetal1", 685.080, 250.0],
  ["TopMetal1", 685.080, 450.0],
  ["TopMetal1", 685.080, 650.0],
  ["TopMetal1", 685.080, 850.0],
  ["TopMetal1", 685.080, 1050.0],
  ["TopMetal1", 785.080, 50.0],
  ["TopMetal1", 785.080, 250.0],
  ["TopMetal1", 785.080, 450.0],
  ["TopMetal1", 785.080, 650.0],
  ["TopMetal1", 785.080, 850.0],
  ["TopMetal1", 785.080, 1050.0],
  ["TopMetal1", 885.080, 50.0],
  ["TopMetal1", 885.080, 250.0],
  ["TopMetal1", 885.080, 450.0],
  ["TopMetal1", 885.080, 650.0],
  ["TopMetal1", 885.080, 850.0],
  ["TopMetal1", 885.080, 1050.0],
  ["TopMetal1", 985.080, 50.0],
  ["TopMetal1", 985.080, 250.0],
  ["TopMetal1", 985.080, 450.0],
  ["TopMetal1", 985.080, 650.0],
  ["TopMetal1", 985.080, 850.0],
  ["TopMetal1", 985.080, 1050.0],
  ["TopMetal1", 1085.080, 50.0],
  ["TopMetal1", 1085.080, 250.0],
  ["TopMetal1", 1085.080, 450.0],
  ["TopMetal1", 1085.080, 650.0],
  ["TopMetal1", 1085.080, 850.0],
  ["TopMetal1", 1085.080, 1050.0],
  ["TopMetal1", 1185.080, 50.0],
  ["TopMetal1", 1185.080, 250.0],
  ["TopMetal1", 1185.080, 450.0],
  ["TopMetal1", 1185.080, 650.0],
  ["TopMetal1", 1185.080, 850.0],
  ["TopMetal1", 1185.080, 1050.0],
  ["TopMetal1", 1285.080, 50.0],
  ["TopMetal1", 1285.080, 250.0],
  ["TopMetal1", 1285.080, 450.0],
  ["TopMetal1", 1285.080, 650.0],
  ["TopMetal1", 1285.080, 850.0],
  ["TopMetal1", 1285.080, 1050.0],
  ["TopMetal1", 1385.080, 50.0],
  ["TopMetal1", 1385.080, 250.0],
  ["TopMetal1", 1385.080, 450.0],
  ["TopMetal1", 1385.080, 650.0],
  ["TopMetal1", 1385.080, 850.0],
  ["TopMetal1", 1385.080, 1050.0],
  ["TopMetal1", 1485.080, 50.0],
  ["TopMetal1", 1485.080, 250.0],
  ["TopMetal1", 1485.080, 450.0],
  ["TopMetal1", 1485.080, 650.0],
  ["TopMetal1", 1485.080, 850.0],
  ["TopMetal1", 1485.080, 1050.0],
  ["TopMetal1", 1585.080, 50.0],
  ["TopMetal1", 1585.080, 250.0],
  ["TopMetal1", 1585.080, 450.0],
  ["TopMetal1", 1585.080, 650.0],
  ["TopMetal1", 1585.080, 850.0],
  ["TopMetal1", 1585.080, 1050.0],
]
sources.VSS = [
  ["TopMetal1", 35.080, 150.0],
  ["TopMetal1", 35.080, 350.0],
  ["TopMetal1", 35.080, 550.0],
  ["TopMetal1", 35.080, 750.0],
  ["TopMetal1", 35.080, 950.0],
  ["TopMetal1", 135.080, 150.0],
  ["TopMetal1", 135.080, 350.0],
  ["TopMetal1", 135.080, 550.0],
  ["TopMetal1", 135.080, 750.0],
  ["TopMetal1", 135.080, 950.0],
  ["TopMetal1", 235.080, 150.0],
  ["TopMetal1", 235.080, 350.0],
  ["TopMetal1", 235.080, 550.0],
  ["TopMetal1", 235.080, 750.0],
  ["TopMetal1", 235.080, 950.0],
  ["TopMetal1", 335.080, 150.0],
  ["TopMetal1", 335.080, 350.0],
  ["TopMetal1", 335.080, 550.0],
  ["TopMetal1", 335.080, 750.0],
  ["TopMetal1", 335.080, 950.0],
  ["TopMetal1", 435.080, 150.0],
  ["TopMetal1", 435.080, 350.0],
  ["TopMetal1", 435.080, 550.0],
  ["TopMetal1", 435.080, 750.0],
  ["TopMetal1", 435.080, 950.0],
  ["TopMetal1", 535.080, 150.0],
  ["TopMetal1", 535.080, 350.0],
  ["TopMetal1", 535.080, 550.0],
  ["TopMetal1", 535.080, 750.0],
  ["TopMetal1", 535.080, 950.0],
  ["TopMetal1", 635.080, 150.0],
  ["TopMetal1", 635.080, 350.0],
  ["TopMetal1", 635.080, 550.0],
  ["TopMetal1", 635.080, 750.0],
  ["TopMetal1", 635.080, 950.0],
  ["TopMetal1", 735.080, 150.0],
  ["TopMetal1", 735.080, 350.0],
  ["TopMetal1", 735.080, 550.0],
  ["TopMetal1", 735.080, 750.0],
  ["TopMetal1", 735.080, 950.0],
  ["TopMetal1", 835.080, 150.0],
  ["TopMetal1", 835.080, 350.0],
  ["TopMetal1", 835.080, 550.0],
  ["TopMetal1", 835.080, 750.0],
  ["TopMetal1", 835.080, 950.0],
  ["TopMetal1", 935.080, 150.0],
  ["TopMetal1", 935.080, 350.0],
  ["TopMetal1", 935.080, 550.0],
  ["TopMetal1", 935.080, 750.0],
  ["TopMetal1", 935.080, 950.0],
  ["TopMetal1", 1035.080, 150.0],
  ["TopMetal1", 1035.080, 350.0],
  ["TopMetal1", 1035.080, 550.0],
  ["TopMetal1", 1035.080, 750.0],
  ["TopMetal1", 1035.080, 950.0],
  ["TopMetal1", 1135.080, 150.0],
  ["TopMetal1", 1135.080, 350.0],
  ["TopMetal1", 1135.080, 550.0],
  ["TopMetal1", 1135.080, 750.0],
  ["TopMetal1", 1135.080, 950.0],
  ["TopMetal1", 1235.080, 150.0],
  ["TopMetal1", 1235.080, 350.0],
  ["TopMetal1", 1235.080, 550.0],
  ["TopMetal1", 1235.080, 750.0],
  ["TopMetal1", 1235.080, 950.0],
  ["TopMetal1", 1335.080, 150.0],
  ["TopMetal1", 1335.080, 350.0],
  ["TopMetal1", 1335.080, 550.0],
  ["TopMetal1", 1335.080, 750.0],
  ["TopMetal1", 1335.080, 950.0],
  ["TopMetal1", 1435.080, 150.0],
  ["TopMetal1", 1435.080, 350.0],
  ["TopMetal1", 1435.080, 550.0],
  ["TopMetal1", 1435.080, 750.0],
  ["TopMetal1", 1435.080, 950.0],
  ["TopMetal1", 1535.080, 150.0],
  ["TopMetal1", 1535.080, 350.0],
  ["TopMetal1", 1535.080, 550.0],
  ["TopMetal1", 1535.080, 750.0],
  ["TopMetal1", 1535.080, 950.0],
  ["TopMetal1", 1635.080, 150.0],
  ["TopMetal1", 1635.080, 350.0],
  ["TopMetal1", 1635.080, 550.0],
  ["TopMetal1", 1635.080, 750.0],
  ["TopMetal1", 1635.080, 950.0],
]
