# POWER
# The derivative's outline. The chip feeds each rail from TopMetal2 straps 100 um apart (VDD from
# 25 um, VSS from 75 um above the die's south edge), which cross our TopMetal1 straps. Written by
# scripts/power_sources.py from the final layout.
[power]
sources.VDD = [["TopMetal1", 35.08, 25.00], ["TopMetal1", 135.08, 25.00], ["TopMetal1", 235.08, 25.00], ["TopMetal1", 335.08, 25.00], ["TopMetal1", 435.08, 25.00], ["TopMetal1", 535.08, 25.00], ["TopMetal1", 635.08, 25.00], ["TopMetal1", 735.08, 25.00], ["TopMetal1", 835.08, 25.00], ["TopMetal1", 935.08, 25.00], ["TopMetal1", 1035.08, 25.00], ["TopMetal1", 1135.08, 25.00], ["TopMetal1", 1235.08, 25.00], ["TopMetal1", 1335.08, 25.00], ["TopMetal1", 1435.08, 25.00], ["TopMetal1", 1535.08, 25.00], ["TopMetal1", 1635.08, 25.00], ["TopMetal1", 1735.08, 25.00], ["TopMetal1", 1835.08, 25.00], ["TopMetal1", 1935.08, 25.00], ["TopMetal1", 2035.08, 25.00], ["TopMetal1", 2135.08, 25.00], ["TopMetal1", 2235.08, 25.00], ["TopMetal1", 2335.08, 25.00], ["TopMetal1", 2435.08, 25.00], ["TopMetal1", 2535.08, 25.00], ["TopMetal1", 2635.08, 25.00], ["TopMetal1", 35.08, 125.00], ["TopMetal1", 135.08, 125.00], ["TopMetal1", 235.08, 125.00], ["TopMetal1", 335.08, 125.00], ["TopMetal1", 435.08, 125.00], ["TopMetal1", 535.08, 125.00], ["TopMetal1", 635.08, 125.00], ["TopMetal1", 735.08, 125.00], ["TopMetal1", 835.08, 125.00], ["TopMetal1", 935.08, 125.00], ["TopMetal1", 1035.08, 125.00], ["TopMetal1", 1135.08, 125.00], ["TopMetal1", 1235.08, 125.00], ["TopMetal1", 1335.08, 125.00], ["TopMetal1", 1435.08, 125.00], ["TopMetal1", 1535.08, 125.00], ["TopMetal1", 1635.08, 125.00], ["TopMetal1", 1735.08, 125.00], ["TopMetal1", 1835.08, 125.00], ["TopMetal1", 1935.08, 125.00], ["TopMetal1", 2035.08, 125.00], ["TopMetal1", 2135.08, 125.00], ["TopMetal1", 2235.08, 125.00], ["TopMetal1", 2335.08, 125.00], ["TopMetal1", 2435.08, 125.00], ["TopMetal1", 2535.08, 125.00], ["TopMetal1", 2635.08, 125.00], ["TopMetal1", 35.08, 225.00], ["TopMetal1", 135.08, 225.00], ["TopMetal1", 235.08, 225.00], ["TopMetal1", 335.08, 225.00], ["TopMetal1", 435.08, 225.00], ["TopMetal1", 535.08, 225.00], ["TopMetal1", 635.08, 225.00], ["TopMetal1", 735.08, 225.00], ["TopMetal1", 835.08, 225.00], ["TopMetal1", 935.08, 225.00], ["TopMetal1", 1035.08, 225.00], ["TopMetal1", 1135.08, 225.00], ["TopMetal1", 1235.08, 225.00], ["TopMetal1", 1335.08, 225.00], ["TopMetal1", 1435.08, 225.00], ["TopMetal1", 1535.08, 225.00], ["TopMetal1", 1635.08, 225.00], ["TopMetal1", 1735.08, 225.00], ["TopMetal1", 1835.08, 225.00], ["TopMetal1", 1935.08, 225.00], ["TopMetal1", 2035.08, 225.00], ["TopMetal1", 2135.08, 225.00], ["TopMetal1", 2235.08, 225.00], ["TopMetal1", 2335.08, 225.00], ["TopMetal1", 2435.08, 225.00], ["TopMetal1", 2535.08, 225.00], ["TopMetal1", 2635.08, 225.00], ["TopMetal1", 35.08, 325.00], ["TopMetal1", 135.08, 325.00], ["TopMetal1", 235.08, 325.00], ["TopMetal1", 335.08, 325.00], ["TopMetal1", 435.08, 325.00], ["TopMetal1", 535.08, 325.00], ["TopMetal1", 635.08, 325.00], ["TopMetal1", 735.08, 325.00], ["TopMetal1", 835.08, 325.00], ["TopMetal1", 935.08, 325.00], ["TopMetal1", 1035.08, 325.00], ["TopMetal1", 1135.08, 325.00], ["TopMetal1", 1235.08, 325.00], ["TopMetal1", 1335.08, 325.00], ["TopMetal1", 1435.08, 325.00], ["TopMetal1", 1535.08, 325.00], ["TopMetal1", 1635.08, 325.00], ["TopMetal1", 1735.08, 325.00], ["TopMetal1", 1835.08, 325.00], ["TopMetal1", 1935.08, 325.00], ["TopMetal1", 2035.08, 325.00], ["TopMetal1", 2135.08, 325.00], ["TopMetal1", 2235.08, 325.00], ["TopMetal1", 2335.08, 325.00], ["TopMetal1", 2435.08, 325.00], ["TopMetal1", 2535.08, 325.00], ["TopMetal1", 2635.08, 325.00], ["TopMetal1", 35.08, 425.00], ["TopMetal1", 135.08, 425.00], ["TopMetal1", 235.08, 425.00], ["TopMetal1", 335.08, 425.00], ["TopMetal1", 435.08, 425.00], ["TopMetal1", 535.08, 425.00], ["TopMetal1", 635.08, 425.00], ["TopMetal1", 735.08, 425.00], ["TopMetal1", 835.08, 425.00], ["TopMetal1", 935.08, 425.00], ["TopMetal1", 1035.08, 425.00], ["TopMetal1", 1135.08, 425.00], ["TopMetal1", 1235.08, 425.00], ["TopMetal1", 1335.08, 425.00], ["TopMetal1", 1435.08, 425.00], ["TopMetal1", 1535.08, 425.00], ["TopMetal1", 1635.08, 425.00], ["TopMetal1", 1735.08, 425.00], ["TopMetal1", 1835.08, 425.00], ["TopMetal1", 1935.08, 425.00], ["TopMetal1", 2035.08, 425.00], ["TopMetal1", 2135.08, 425.00], ["TopMetal1", 2235.08, 425.00], ["TopMetal1", 2335.08, 425.00], ["TopMetal1", 2435.08, 425.00], ["TopMetal1", 2535.08, 425.00], ["TopMetal1", 2635.08, 425.00], ["TopMetal1", 35.08, 525.00], ["TopMetal1", 135.08, 525.00], ["TopMetal1", 235.08, 525.00], ["TopMetal1", 335.08, 525.00], ["TopMetal1", 435.08, 525.00], ["TopMetal1", 535.08, 525.00], ["TopMetal1", 635.08, 525.00], ["TopMetal1", 735.08, 525.00], ["TopMetal1", 835.08, 525.00], ["TopMetal1", 935.08, 525.00], ["TopMetal1", 1035.08, 525.00], ["TopMetal1", 1135.08, 525.00], ["TopMetal1", 1235.08, 525.00], ["TopMetal1", 1335.08, 525.00], ["TopMetal1", 1435.08, 525.00], ["TopMetal1", 1535.08, 525.00], ["TopMetal1", 1635.08, 525.00], ["TopMetal1", 1735.08, 525.00], ["TopMetal1", 1835.08, 525.00], ["TopMetal1", 1935.08, 525.00], ["TopMetal1", 2035.08, 525.00], ["TopMetal1", 2135.08, 525.00], ["TopMetal1", 2235.08, 525.00], ["TopMetal1", 2335.08, 525.00], ["TopMetal1", 2435.08, 525.00], ["TopMetal1", 2535.08, 525.00], ["TopMetal1", 2635.08, 525.00], ["TopMetal1", 35.08, 625.00], ["TopMetal1", 135.08, 625.00], ["TopMetal1", 235.08, 625.00], ["TopMetal1", 335.08, 625.00], ["TopMetal1", 435.08, 625.00], ["TopMetal1", 535.08, 625.00], ["TopMetal1", 635.08, 625.00], ["TopMetal1", 735.08, 625.00], ["TopMetal1", 835.08, 625.00], ["TopMetal1", 935.08, 625.00], ["TopMetal1", 1035.08, 625.00], ["TopMetal1", 1135.08, 625.00], ["TopMetal1", 1235.08, 625.00], ["TopMetal1", 1335.08, 625.00], ["TopMetal1", 1435.08, 625.00], ["TopMetal1", 1535.08, 625.00], ["TopMetal1", 1635.08, 625.00], ["TopMetal1", 1735.08, 625.00], ["TopMetal1", 1835.08, 625.00], ["TopMetal1", 1935.08, 625.00], ["TopMetal1", 2035.08, 625.00], ["TopMetal1", 2135.08, 625.00], ["TopMetal1", 2235.08, 625.00], ["TopMetal1", 2335.08, 625.00], ["TopMetal1", 2435.08, 625.00], ["TopMetal1", 2535.08, 625.00], ["TopMetal1", 2635.08, 625.00], ["TopMetal1", 35.08, 725.00], ["TopMetal1", 135.08, 725.00], ["TopMetal1", 235.08, 725.00], ["TopMetal1", 335.08, 725.00], ["TopMetal1", 435.08, 725.00], ["TopMetal1", 535.08, 725.00], ["TopMetal1", 635.08, 725.00], ["TopMetal1", 735.08, 725.00], ["TopMetal1", 835.08, 725.00], ["TopMetal1", 935.08, 725.00], ["TopMetal1", 1035.08, 725.00], ["TopMetal1", 1135.08, 725.00], ["TopMetal1", 1235.08, 725.00], ["TopMetal1", 1335.08, 725.00], ["TopMetal1", 1435.08, 725.00], ["TopMetal1", 1535.08, 725.00], ["TopMetal1", 1635.08, 725.00], ["TopMetal1", 1735.08, 725.00], ["TopMetal1", 1835.08, 725.00], ["TopMetal1", 1935.08, 725.00], ["TopMetal1", 2035.08, 725.00], ["TopMetal1", 2135.08, 725.00], ["TopMetal1", 2235.08, 725.00], ["TopMetal1", 2335.08, 725.00], ["TopMetal1", 2435.08, 725.00], ["TopMetal1", 2535.08, 725.00], ["TopMetal1", 2635.08, 725.00], ["TopMetal1", 35.08, 825.00], ["TopMetal1", 135.08, 825.00], ["TopMetal1", 235.08, 825.00], ["TopMetal1", 335.08, 825.00], ["TopMetal1", 435.08, 825.00], ["TopMetal1", 535.08, 825.00], ["TopMetal1", 635.08, 825.00], ["TopMetal1", 735.08, 825.00], ["TopMetal1", 835.08, 825.00], ["TopMetal1", 935.08, 825.00], ["TopMetal1", 1035.08, 825.00], ["TopMetal1", 1135.08, 825.00], ["TopMetal1", 1235.08, 825.00], ["TopMetal1", 1335.08, 825.00], ["TopMetal1", 1435.08, 825.00], ["TopMetal1", 1535.08, 825.00], ["TopMetal1", 1635.08, 825.00], ["TopMetal1", 1735.08, 825.00], ["TopMetal1", 1835.08, 825.00], ["TopMetal1", 1935.08, 825.00], ["TopMetal1", 2035.08, 825.00], ["TopMetal1", 2135.08, 825.00], ["TopMetal1", 2235.08, 825.00], ["TopMetal1", 2335.08, 825.00], ["TopMetal1", 2435.08, 825.00], ["TopMetal1", 2535.08, 825.00], ["TopMetal1", 2635.08, 825.00], ["TopMetal1", 35.08, 925.00], ["TopMetal1", 135.08, 925.00], ["TopMetal1", 235.08, 925.00], ["TopMetal1", 335.08, 925.00], ["TopMetal1", 435.08, 925.00], ["TopMetal1", 535.08, 925.00], ["TopMetal1", 635.08, 925.00], ["TopMetal1", 735.08, 925.00], ["TopMetal1", 835.08, 925.00], ["TopMetal1", 935.08, 925.00], ["TopMetal1", 1035.08, 925.00], ["TopMetal1", 1135.08, 925.00], ["TopMetal1", 1235.08, 925.00], ["TopMetal1", 1335.08, 925.00], ["TopMetal1", 1435.08, 925.00], ["TopMetal1", 1535.08, 925.00], ["TopMetal1", 1635.08, 925.00], ["TopMetal1", 1735.08, 925.00], ["TopMetal1", 1835.08, 925.00], ["TopMetal1", 1935.08, 925.00], ["TopMetal1", 2035.08, 925.00], ["TopMetal1", 2135.08, 925.00], ["TopMetal1", 2235.08, 925.00], ["TopMetal1", 2335.08, 925.00], ["TopMetal1", 2435.08, 925.00], ["TopMetal1", 2535.08, 925.00], ["TopMetal1", 2635.08, 925.00], ["TopMetal1", 35.08, 1025.00], ["TopMetal1", 135.08, 1025.00], ["TopMetal1", 235.08, 1025.00], ["TopMetal1", 335.08, 1025.00], ["TopMetal1", 435.08, 1025.00], ["TopMetal1", 535.08, 1025.00], ["TopMetal1", 635.08, 1025.00], ["TopMetal1", 735.08, 1025.00], ["TopMetal1", 835.08, 1025.00], ["TopMetal1", 935.08, 1025.00], ["TopMetal1", 1035.08, 1025.00], ["TopMetal1", 1135.08, 1025.00], ["TopMetal1", 1235.08, 1025.00], ["TopMetal1", 1335.08, 1025.00], ["TopMetal1", 1435.08, 1025.00], ["TopMetal1", 1535.08, 1025.00], ["TopMetal1", 1635.08, 1025.00], ["TopMetal1", 1735.08, 1025.00], ["TopMetal1", 1835.08, 1025.00], ["TopMetal1", 1935.08, 1025.00], ["TopMetal1", 2035.08, 1025.00], ["TopMetal1", 2135.08, 1025.00], ["TopMetal1", 2235.08, 1025.00], ["TopMetal1", 2335.08, 1025.00], ["TopMetal1", 2435.08, 1025.00], ["TopMetal1", 2535.08, 1025.00], ["TopMetal1", 2635.08, 1025.00], ["TopMetal1", 35.08, 1125.00], ["TopMetal1", 135.08, 1125.00], ["TopMetal1", 235.08, 1125.00], ["TopMetal1", 335.08, 1125.00], ["TopMetal1", 435.08, 1125.00], ["TopMetal1", 535.08, 1125.00], ["TopMetal1", 635.08, 1125.00], ["TopMetal1", 735.08, 1125.00], ["TopMetal1", 835.08, 1125.00], ["TopMetal1", 935.08, 1125.00], ["TopMetal1", 1035.08, 1125.00], ["TopMetal1", 1135.08, 1125.00], ["TopMetal1", 1235.08, 1125.00], ["TopMetal1", 1335.08, 1125.00], ["TopMetal1", 1435.08, 1125.00], ["TopMetal1", 1535.08, 1125.00], ["TopMetal1", 1635.08, 1125.00], ["TopMetal1", 1735.08, 1125.00], ["TopMetal1", 1835.08, 1125.00], ["TopMetal1", 1935.08, 1125.00], ["TopMetal1", 2035.08, 1125.00], ["TopMetal1", 2135.08, 1125.00], ["TopMetal1", 2235.08, 1125.00], ["TopMetal1", 2335.08, 1125.00], ["TopMetal1", 2435.08, 1125.00], ["TopMetal1", 2535.08, 1125.00], ["TopMetal1", 2635.08, 1125.00], ["TopMetal1", 35.08, 1225.00], ["TopMetal1", 135.08, 1225.00], ["TopMetal1", 235.08, 1225.00], ["TopMetal1", 335.08, 1225.00], ["TopMetal1", 435.08, 1225.00], ["TopMetal1", 535.08, 1225.00], ["TopMetal1", 635.08, 1225.00], ["TopMetal1", 735.08, 1225.00], ["TopMetal1", 835.08, 1225.00], ["TopMetal1", 935.08, 1225.00], ["TopMetal1", 1035.08, 1225.00], ["TopMetal1", 1135.08, 1225.00], ["TopMetal1", 1235.08, 1225.00], ["TopMetal1", 1335.08, 1225.00], ["TopMetal1", 1435.08, 1225.00], ["TopMetal1", 1535.08, 1225.00], ["TopMetal1", 1635.08, 1225.00], ["TopMetal1", 1735.08, 1225.00], ["TopMetal1", 1835.08, 1225.00], ["TopMetal1", 1935.08, 1225.00], ["TopMetal1", 2035.08, 1225.00], ["TopMetal1", 2135.08, 1225.00], ["TopMetal1", 2235.08, 1225.00], ["TopMetal1", 2335.08, 1225.00], ["TopMetal1", 2435.08, 1225.00], ["TopMetal1", 2535.08, 1225.00], ["TopMetal1", 2635.08, 1225.00], ["TopMetal1", 35.08, 1325.00], ["TopMetal1", 135.08, 1325.00], ["TopMetal1", 235.08, 1325.00], ["TopMetal1", 335.08, 1325.00], ["TopMetal1", 435.08, 1325.00], ["TopMetal1", 535.08, 1325.00], ["TopMetal1", 635.08, 1325.00], ["TopMetal1", 735.08, 1325.00], ["TopMetal1", 835.08, 1325.00], ["TopMetal1", 935.08, 1325.00], ["TopMetal1", 1035.08, 1325.00], ["TopMetal1", 1135.08, 1325.00], ["TopMetal1", 1235.08, 1325.00], ["TopMetal1", 1335.08, 1325.00], ["TopMetal1", 1435.08, 1325.00], ["TopMetal1", 1535.08, 1325.00], ["TopMetal1", 1635.08, 1325.00], ["TopMetal1", 1735.08, 1325.00], ["TopMetal1", 1835.08, 1325.00], ["TopMetal1", 1935.08, 1325.00], ["TopMetal1", 2035.08, 1325.00], ["TopMetal1", 2135.08, 1325.00], ["TopMetal1", 2235.08, 1325.00], ["TopMetal1", 2335.08, 1325.00], ["TopMetal1", 2435.08, 1325.00], ["TopMetal1", 2535.08, 1325.00], ["TopMetal1", 2635.08, 1325.00], ["TopMetal1", 35.08, 1425.00], ["TopMetal1", 135.08, 1425.00], ["TopMetal1", 235.08, 1425.00], ["TopMetal1", 335.08, 1425.00], ["TopMetal1", 435.08, 1425.00], ["TopMetal1", 535.08, 1425.00], ["TopMetal1", 635.08, 1425.00], ["TopMetal1", 735.08, 1425.00], ["TopMetal1", 835.08, 1425.00], ["TopMetal1", 935.08, 1425.00], ["TopMetal1", 1035.08, 1425.00], ["TopMetal1", 1135.08, 1425.00], ["TopMetal1", 1235.08, 1425.00], ["TopMetal1", 1335.08, 1425.00], ["TopMetal1", 1435.08, 1425.00], ["TopMetal1", 1535.08, 1425.00], ["TopMetal1", 1635.08, 1425.00], ["TopMetal1", 1735.08, 1425.00], ["TopMetal1", 1835.08, 1425.00], ["TopMetal1", 1935.08, 1425.00], ["TopMetal1", 2035.08, 1425.00], ["TopMetal1", 2135.08, 1425.00], ["TopMetal1", 2235.08, 1425.00], ["TopMetal1", 2335.08, 1425.00], ["TopMetal1", 2435.08, 1425.00], ["TopMetal1", 2535.08, 1425.00], ["TopMetal1", 2635.08, 1425.00], ["TopMetal1", 35.08, 1525.00], ["TopMetal1", 135.08, 1525.00], ["TopMetal1", 235.08, 1525.00], ["TopMetal1", 335.08, 1525.00], ["TopMetal1", 435.08, 1525.00], ["TopMetal1", 535.08, 1525.00], ["TopMetal1", 635.08, 1525.00], ["TopMetal1", 735.08, 1525.00], ["TopMetal1", 835.08, 1525.00], ["TopMetal1", 935.08, 1525.00], ["TopMetal1", 1035.08, 1525.00], ["TopMetal1", 1135.08, 1525.00], ["TopMetal1", 1235.08, 1525.00], ["TopMetal1", 1335.08, 1525.00], ["TopMetal1", 1435.08, 1525.00], ["TopMetal1", 1535.08, 1525.00], ["TopMetal1", 1635.08, 1525.00], ["TopMetal1", 1735.08, 1525.00], ["TopMetal1", 1835.08, 1525.00], ["TopMetal1", 1935.08, 1525.00], ["TopMetal1", 2035.08, 1525.00], ["TopMetal1", 2135.08, 1525.00], ["TopMetal1", 2235.08, 1525.00], ["TopMetal1", 2335.08, 1525.00], ["TopMetal1", 2435.08, 1525.00], ["TopMetal1", 2535.08, 1525.00], ["TopMetal1", 2635.08, 1525.00], ["TopMetal1", 35.08, 1625.00], ["TopMetal1", 135.08, 1625.00], ["TopMetal1", 235.08, 1625.00], ["TopMetal1", 335.08, 1625.00], ["TopMetal1", 435.08, 1625.00], ["TopMetal1", 535.08, 1625.00], ["TopMetal1", 635.08, 1625.00], ["TopMetal1", 735.08, 1625.00], ["TopMetal1", 835.08, 1625.00], ["TopMetal1", 935.08, 1625.00], ["TopMetal1", 1035.08, 1625.00], ["TopMetal1", 1135.08, 1625.00], ["TopMetal1", 1235.08, 1625.00], ["TopMetal1", 1335.08, 1625.00], ["TopMetal1", 1435.08, 1625.00], ["TopMetal1", 1535.08, 1625.00], ["TopMetal1", 1635.08, 1625.00], ["TopMetal1", 1735.08, 1625.00], ["TopMetal1", 1835.08, 1625.00], ["TopMetal1", 1935.08, 1625.00], ["TopMetal1", 2035.08, 1625.00], ["TopMetal1", 2135.08, 1625.00], ["TopMetal1", 2235.08, 1625.00], ["TopMetal1", 2335.08, 1625.00], ["TopMetal1", 2435.08, 1625.00], ["TopMetal1", 2535.08, 1625.00], ["TopMetal1", 2635.08, 1625.00], ["TopMetal1", 35.08, 1725.00], ["TopMetal1", 135.08, 1725.00], ["TopMetal1", 235.08, 1725.00], ["TopMetal1", 335.08, 1725.00], ["TopMetal1", 435.08, 1725.00], ["TopMetal1", 535.08, 1725.00], ["TopMetal1", 635.08, 1725.00], ["TopMetal1", 735.08, 1725.00], ["TopMetal1", 835.08, 1725.00], ["TopMetal1", 935.08, 1725.00], ["TopMetal1", 1035.08, 1725.00], ["TopMetal1", 1135.08, 1725.00], ["TopMetal1", 1235.08, 1725.00], ["TopMetal1", 1335.08, 1725.00], ["TopMetal1", 1435.08, 1725.00], ["TopMetal1", 1535.08, 1725.00], ["TopMetal1", 1635.08, 1725.00], ["TopMetal1", 1735.08, 1725.00], ["TopMetal1", 1835.08, 1725.00], ["TopMetal1", 1935.08, 1725.00], ["TopMetal1", 2035.08, 1725.00], ["TopMetal1", 2135.08, 1725.00], ["TopMetal1", 2235.08, 1725.00], ["TopMetal1", 2335.08, 1725.00], ["TopMetal1", 2435.08, 1725.00], ["TopMetal1", 2535.08, 1725.00], ["TopMetal1", 2635.08, 1725.00]]
sources.VSS = [["TopMetal1", 85.08, 75.00], ["TopMetal1", 185.08, 75.00], ["TopMetal1", 285.08, 75.00], ["TopMetal1", 385.08, 75.00], ["TopMetal1", 485.08, 75.00], ["TopMetal1", 585.08, 75.00], ["TopMetal1", 685.08, 75.00], ["TopMetal1", 785.08, 75.00], ["TopMetal1", 885.08, 75.00], ["TopMetal1", 985.08, 75.00], ["TopMetal1", 1085.08, 75.00], ["TopMetal1", 1185.08, 75.00], ["TopMetal1", 1285.08, 75.00], ["TopMetal1", 1385.08, 75.00], ["TopMetal1", 1485.08, 75.00], ["TopMetal1", 1585.08, 75.00], ["TopMetal1", 1685.08, 75.00], ["TopMetal1", 1785.08, 75.00], ["TopMetal1", 1885.08, 75.00], ["TopMetal1", 1985.08, 75.00], ["TopMetal1", 2085.08, 75.00], ["TopMetal1", 2185.08, 75.00], ["TopMetal1", 2285.08, 75.00], ["TopMetal1", 2385.08, 75.00], ["TopMetal1", 2485.08, 75.00], ["TopMetal1", 2585.08, 75.00], ["TopMetal1", 2685.08, 75.00], ["TopMetal1", 85.08, 175.00], ["TopMetal1", 185.08, 175.00], ["TopMetal1", 285.08, 175.00], ["TopMetal1", 385.08, 175.00], ["TopMetal1", 485.08, 175.00], ["TopMetal1", 585.08, 175.00], ["TopMetal1", 685.08, 175.00], ["TopMetal1", 785.08, 175.00], ["TopMetal1", 885.08, 175.00], ["TopMetal1", 985.08, 175.00], ["TopMetal1", 1085.08, 175.00], ["TopMetal1", 1185.08, 175.00], ["TopMetal1", 1285.08, 175.00], ["TopMetal1", 1385.08, 175.00], ["TopMetal1", 1485.08, 175.00], ["TopMetal1", 1585.08, 175.00], ["TopMetal1", 1685.08, 175.00], ["TopMetal1", 1785.08, 175.00], ["TopMetal1", 1885.08, 175.00], ["TopMetal1", 1985.08, 175.00], ["TopMetal1", 2085.08, 175.00], ["TopMetal1", 2185.08, 175.00], ["TopMetal1", 2285.08, 175.00], ["TopMetal1", 2385.08, 175.00], ["TopMetal1", 2485.08, 175.00], ["TopMetal1", 2585.08, 175.00], ["TopMetal1", 2685.08, 175.00], ["TopMetal1", 85.08, 275.00], ["TopMetal1", 185.08, 275.00], ["TopMetal1", 285.08, 275.00], ["TopMetal1", 385.08, 275.00], ["TopMetal1", 485.08, 275.00], ["TopMetal1", 585.08, 275.00], ["TopMetal1", 685.08, 275.00], ["TopMetal1", 785.08, 275.00], ["TopMetal1", 885.08, 275.00], ["TopMetal1", 985.08, 275.00], ["TopMetal1", 1085.08, 275.00], ["TopMetal1", 1185.08, 275.00], ["TopMetal1", 1285.08, 275.00], ["TopMetal1", 1385.08, 275.00], ["TopMetal1", 1485.08, 275.00], ["TopMetal1", 1585.08, 275.00], ["TopMetal1", 1685.08, 275.00], ["TopMetal1", 1785.08, 275.00], ["TopMetal1", 1885.08, 275.00], ["TopMetal1", 1985.08, 275.00], ["TopMetal1", 2085.08, 275.00], ["TopMetal1", 2185.08, 275.00], ["TopMetal1", 2285.08, 275.00], ["TopMetal1", 2385.08, 275.00], ["TopMetal1", 2485.08, 275.00], ["TopMetal1", 2585.08, 275.00], ["TopMetal1", 2685.08, 275.00], ["TopMetal1", 85.08, 375.00], ["TopMetal1", 185.08, 375.00], ["TopMetal1", 285.08, 375.00], ["TopMetal1", 385.08, 375.00], ["TopMetal1", 485.08, 375.00], ["TopMetal1", 585.08, 375.00], ["TopMetal1", 685.08, 375.00], ["TopMetal1", 785.08, 375.00], ["TopMetal1", 885.08, 375.00], ["TopMetal1", 985.08, 375.00], ["TopMetal1", 1085.08, 375.00], ["TopMetal1", 1185.08, 375.00], ["TopMetal1", 1285.08, 375.00], ["TopMetal1", 1385.08, 375.00], ["TopMetal1", 1485.08, 375.00], ["TopMetal1", 1585.08, 375.00], ["TopMetal1", 1685.08, 375.00], ["TopMetal1", 1785.08, 375.00], ["TopMetal1", 1885.08, 375.00], ["TopMetal1", 1985.08, 375.00], ["TopMetal1", 2085.08, 375.00], ["TopMetal1", 2185.08, 375.00], ["TopMetal1", 2285.08, 375.00], ["TopMetal1", 2385.08, 375.00], ["TopMetal1", 2485.08, 375.00], ["TopMetal1", 2585.08, 375.00], ["TopMetal1", 2685.08, 375.00], ["TopMetal1", 85.08, 475.00], ["TopMetal1", 185.08, 475.00], ["TopMetal1", 285.08, 475.00], ["TopMetal1", 385.08, 475.00], ["TopMetal1", 485.08, 475.00], ["TopMetal1", 585.08, 475.00], ["TopMetal1", 685.08, 475.00], ["TopMetal1", 785.08, 475.00], ["TopMetal1", 885.08, 475.00], ["TopMetal1", 985.08, 475.00], ["TopMetal1", 1085.08, 475.00], ["TopMetal1", 1185.08, 475.00], ["TopMetal1", 1285.08, 475.00], ["TopMetal1", 1385.08, 475.00], ["TopMetal1", 1485.08, 475.00], ["TopMetal1", 1585.08, 475.00], ["TopMetal1", 1685.08, 475.00], ["TopMetal1", 1785.08, 475.00], ["TopMetal1", 1885.08, 475.00], ["TopMetal1", 1985.08, 475.00], ["TopMetal1", 2085.08, 475.00], ["TopMetal1", 2185.08, 475.00], ["TopMetal1", 2285.08, 475.00], ["TopMetal1", 2385.08, 475.00], ["TopMetal1", 2485.08, 475.00], ["TopMetal1", 2585.08, 475.00], ["TopMetal1", 2685.08, 475.00], ["TopMetal1", 85.08, 575.00], ["TopMetal1", 185.08, 575.00], ["TopMetal1", 285.08, 575.00], ["TopMetal1", 385.08, 575.00], ["TopMetal1", 485.08, 575.00], ["TopMetal1", 585.08, 575.00], ["TopMetal1", 685.08, 575.00], ["TopMetal1", 785.08, 575.00], ["TopMetal1", 885.08, 575.00], ["TopMetal1", 985.08, 575.00], ["TopMetal1", 1085.08, 575.00], ["TopMetal1", 1185.08, 575.00], ["TopMetal1", 1285.08, 575.00], ["TopMetal1", 1385.08, 575.00], ["TopMetal1", 1485.08, 575.00], ["TopMetal1", 1585.08, 575.00], ["TopMetal1", 1685.08, 575.00], ["TopMetal1", 1785.08, 575.00], ["TopMetal1", 1885.08, 575.00], ["TopMetal1", 1985.08, 575.00], ["TopMetal1", 2085.08, 575.00], ["TopMetal1", 2185.08, 575.00], ["TopMetal1", 2285.08, 575.00], ["TopMetal1", 2385.08, 575.00], ["TopMetal1", 2485.08, 575.00], ["TopMetal1", 2585.08, 575.00], ["TopMetal1", 2685.08, 575.00], ["TopMetal1", 85.08, 675.00], ["TopMetal1", 185.08, 675.00], ["TopMetal1", 285.08, 675.00], ["TopMetal1", 385.08, 675.00], ["TopMetal1", 485.08, 675.00], ["TopMetal1", 585.08, 675.00], ["TopMetal1", 685.08, 675.00], ["TopMetal1", 785.08, 675.00], ["TopMetal1", 885.08, 675.00], ["TopMetal1", 985.08, 675.00], ["TopMetal1", 1085.08, 675.00], ["TopMetal1", 1185.08, 675.00], ["TopMetal1", 1285.08, 675.00], ["TopMetal1", 1385.08, 675.00], ["TopMetal1", 1485.08, 675.00], ["TopMetal1", 1585.08, 675.00], ["TopMetal1", 1685.08, 675.00], ["TopMetal1", 1785.08, 675.00], ["TopMetal1", 1885.08, 675.00], ["TopMetal1", 1985.08, 675.00], ["TopMetal1", 2085.08, 675.00], ["TopMetal1", 2185.08, 675.00], ["TopMetal1", 2285.08, 675.00], ["TopMetal1", 2385.08, 675.00], ["TopMetal1", 2485.08, 675.00], ["TopMetal1", 2585.08, 675.00], ["TopMetal1", 2685.08, 675.00], ["TopMetal1", 85.08, 775.00], ["TopMetal1", 185.08, 775.00], ["TopMetal1", 285.08, 775.00], ["TopMetal1", 385.08, 775.00], ["TopMetal1", 485.08, 775.00], ["TopMetal1", 585.08, 775.00], ["TopMetal1", 685.08, 775.00], ["TopMetal1", 785.08, 775.00], ["TopMetal1", 885.08, 775.00], ["TopMetal1", 985.08, 775.00], ["TopMetal1", 1085.08, 775.00], ["TopMetal1", 1185.08, 775.00], ["TopMetal1", 1285.08, 775.00], ["TopMetal1", 1385.08, 775.00], ["TopMetal1", 1485.08, 775.00], ["TopMetal1", 1585.08, 775.00], ["TopMetal1", 1685.08, 775.00], ["TopMetal1", 1785.08, 775.00], ["TopMetal1", 1885.08, 775.00], ["TopMetal1", 1985.08, 775.00], ["TopMetal1", 2085.08, 775.00], ["TopMetal1", 2185.08, 775.00], ["TopMetal1", 2285.08, 775.00], ["TopMetal1", 2385.08, 775.00], ["TopMetal1", 2485.08, 775.00], ["TopMetal1", 2585.08, 775.00], ["TopMetal1", 2685.08, 775.00], ["TopMetal1", 85.08, 875.00], ["TopMetal1", 185.08, 875.00], ["TopMetal1", 285.08, 875.00], ["TopMetal1", 385.08, 875.00], ["TopMetal1", 485.08, 875.00], ["TopMetal1", 585.08, 875.00], ["TopMetal1", 685.08, 875.00], ["TopMetal1", 785.08, 875.00], ["TopMetal1", 885.08, 875.00], ["TopMetal1", 985.08, 875.00], ["TopMetal1", 1085.08, 875.00], ["TopMetal1", 1185.08, 875.00], ["TopMetal1", 1285.08, 875.00], ["TopMetal1", 1385.08, 875.00], ["TopMetal1", 1485.08, 875.00], ["TopMetal1", 1585.08, 875.00], ["TopMetal1", 1685.08, 875.00], ["TopMetal1", 1785.08, 875.00], ["TopMetal1", 1885.08, 875.00], ["TopMetal1", 1985.08, 875.00], ["TopMetal1", 2085.08, 875.00], ["TopMetal1", 2185.08, 875.00], ["TopMetal1", 2285.08, 875.00], ["TopMetal1", 2385.08, 875.00], ["TopMetal1", 2485.08, 875.00], ["TopMetal1", 2585.08, 875.00], ["TopMetal1", 2685.08, 875.00], ["TopMetal1", 85.08, 975.00], ["TopMetal1", 185.08, 975.00], ["TopMetal1", 285.08, 975.00], ["TopMetal1", 385.08, 975.00], ["TopMetal1", 485.08, 975.00], ["TopMetal1", 585.08, 975.00], ["TopMetal1", 685.08, 975.00], ["TopMetal1", 785.08, 975.00], ["TopMetal1", 885.08, 975.00], ["TopMetal1", 985.08, 975.00], ["TopMetal1", 1085.08, 975.00], ["TopMetal1", 1185.08, 975.00], ["TopMetal1", 1285.08, 975.00], ["TopMetal1", 1385.08, 975.00], ["TopMetal1", 1485.08, 975.00], ["TopMetal1", 1585.08, 975.00], ["TopMetal1", 1685.08, 975.00], ["TopMetal1", 1785.08, 975.00], ["TopMetal1", 1885.08, 975.00], ["TopMetal1", 1985.08, 975.00], ["TopMetal1", 2085.08, 975.00], ["TopMetal1", 2185.08, 975.00], ["TopMetal1", 2285.08, 975.00], ["TopMetal1", 2385.08, 975.00], ["TopMetal1", 2485.08, 975.00], ["TopMetal1", 2585.08, 975.00], ["TopMetal1", 2685.08, 975.00], ["TopMetal1", 85.08, 1075.00], ["TopMetal1", 185.08, 1075.00], ["TopMetal1", 285.08, 1075.00], ["TopMetal1", 385.08, 1075.00], ["TopMetal1", 485.08, 1075.00], ["TopMetal1", 585.08, 1075.00], ["TopMetal1", 685.08, 1075.00], ["TopMetal1", 785.08, 1075.00], ["TopMetal1", 885.08, 1075.00], ["TopMetal1", 985.08, 1075.00], ["TopMetal1", 1085.08, 1075.00], ["TopMetal1", 1185.08, 1075.00], ["TopMetal1", 1285.08, 1075.00], ["TopMetal1", 1385.08, 1075.00], ["TopMetal1", 1485.08, 1075.00], ["TopMetal1", 1585.08, 1075.00], ["TopMetal1", 1685.08, 1075.00], ["TopMetal1", 1785.08, 1075.00], ["TopMetal1", 1885.08, 1075.00], ["TopMetal1", 1985.08, 1075.00], ["TopMetal1", 2085.08, 1075.00], ["TopMetal1", 2185.08, 1075.00], ["TopMetal1", 2285.08, 1075.00], ["TopMetal1", 2385.08, 1075.00], ["TopMetal1", 2485.08, 1075.00], ["TopMetal1", 2585.08, 1075.00], ["TopMetal1", 2685.08, 1075.00], ["TopMetal1", 85.08, 1175.00], ["TopMetal1", 185.08, 1175.00], ["TopMetal1", 285.08, 1175.00], ["TopMetal1", 385.08, 1175.00], ["TopMetal1", 485.08, 1175.00], ["TopMetal1", 585.08, 1175.00], ["TopMetal1", 685.08, 1175.00], ["TopMetal1", 785.08, 1175.00], ["TopMetal1", 885.08, 1175.00], ["TopMetal1", 985.08, 1175.00], ["TopMetal1", 1085.08, 1175.00], ["TopMetal1", 1185.08, 1175.00], ["TopMetal1", 1285.08, 1175.00], ["TopMetal1", 1385.08, 1175.00], ["TopMetal1", 1485.08, 1175.00], ["TopMetal1", 1585.08, 1175.00], ["TopMetal1", 1685.08, 1175.00], ["TopMetal1", 1785.08, 1175.00], ["TopMetal1", 1885.08, 1175.00], ["TopMetal1", 1985.08, 1175.00], ["TopMetal1", 2085.08, 1175.00], ["TopMetal1", 2185.08, 1175.00], ["TopMetal1", 2285.08, 1175.00], ["TopMetal1", 2385.08, 1175.00], ["TopMetal1", 2485.08, 1175.00], ["TopMetal1", 2585.08, 1175.00], ["TopMetal1", 2685.08, 1175.00], ["TopMetal1", 85.08, 1275.00], ["TopMetal1", 185.08, 1275.00], ["TopMetal1", 285.08, 1275.00], ["TopMetal1", 385.08, 1275.00], ["TopMetal1", 485.08, 1275.00], ["TopMetal1", 585.08, 1275.00], ["TopMetal1", 685.08, 1275.00], ["TopMetal1", 785.08, 1275.00], ["TopMetal1", 885.08, 1275.00], ["TopMetal1", 985.08, 1275.00], ["TopMetal1", 1085.08, 1275.00], ["TopMetal1", 1185.08, 1275.00], ["TopMetal1", 1285.08, 1275.00], ["TopMetal1", 1385.08, 1275.00], ["TopMetal1", 1485.08, 1275.00], ["TopMetal1", 1585.08, 1275.00], ["TopMetal1", 1685.08, 1275.00], ["TopMetal1", 1785.08, 1275.00], ["TopMetal1", 1885.08, 1275.00], ["TopMetal1", 1985.08, 1275.00], ["TopMetal1", 2085.08, 1275.00], ["TopMetal1", 2185.08, 1275.00], ["TopMetal1", 2285.08, 1275.00], ["TopMetal1", 2385.08, 1275.00], ["TopMetal1", 2485.08, 1275.00], ["TopMetal1", 2585.08, 1275.00], ["TopMetal1", 2685.08, 1275.00], ["TopMetal1", 85.08, 1375.00], ["TopMetal1", 185.08, 1375.00], ["TopMetal1", 285.08, 1375.00], ["TopMetal1", 385.08, 1375.00], ["TopMetal1", 485.08, 1375.00], ["TopMetal1", 585.08, 1375.00], ["TopMetal1", 685.08, 1375.00], ["TopMetal1", 785.08, 1375.00], ["TopMetal1", 885.08, 1375.00], ["TopMetal1", 985.08, 1375.00], ["TopMetal1", 1085.08, 1375.00], ["TopMetal1", 1185.08, 1375.00], ["TopMetal1", 1285.08, 1375.00], ["TopMetal1", 1385.08, 1375.00], ["TopMetal1", 1485.08, 1375.00], ["TopMetal1", 1585.08, 1375.00], ["TopMetal1", 1685.08, 1375.00], ["TopMetal1", 1785.08, 1375.00], ["TopMetal1", 1885.08, 1375.00], ["TopMetal1", 1985.08, 1375.00], ["TopMetal1", 2085.08, 1375.00], ["TopMetal1", 2185.08, 1375.00], ["TopMetal1", 2285.08, 1375.00], ["TopMetal1", 2385.08, 1375.00], ["TopMetal1", 2485.08, 1375.00], ["TopMetal1", 2585.08, 1375.00], ["TopMetal1", 2685.08, 1375.00], ["TopMetal1", 85.08, 1475.00], ["TopMetal1", 185.08, 1475.00], ["TopMetal1", 285.08, 1475.00], ["TopMetal1", 385.08, 1475.00], ["TopMetal1", 485.08, 1475.00], ["TopMetal1", 585.08, 1475.00], ["TopMetal1", 685.08, 1475.00], ["TopMetal1", 785.08, 1475.00], ["TopMetal1", 885.08, 1475.00], ["TopMetal1", 985.08, 1475.00], ["TopMetal1", 1085.08, 1475.00], ["TopMetal1", 1185.08, 1475.00], ["TopMetal1", 1285.08, 1475.00], ["TopMetal1", 1385.08, 1475.00], ["TopMetal1", 1485.08, 1475.00], ["TopMetal1", 1585.08, 1475.00], ["TopMetal1", 1685.08, 1475.00], ["TopMetal1", 1785.08, 1475.00], ["TopMetal1", 1885.08, 1475.00], ["TopMetal1", 1985.08, 1475.00], ["TopMetal1", 2085.08, 1475.00], ["TopMetal1", 2185.08, 1475.00], ["TopMetal1", 2285.08, 1475.00], ["TopMetal1", 2385.08, 1475.00], ["TopMetal1", 2485.08, 1475.00], ["TopMetal1", 2585.08, 1475.00], ["TopMetal1", 2685.08, 1475.00], ["TopMetal1", 85.08, 1575.00], ["TopMetal1", 185.08, 1575.00], ["TopMetal1", 285.08, 1575.00], ["TopMetal1", 385.08, 1575.00], ["TopMetal1", 485.08, 1575.00], ["TopMetal1", 585.08, 1575.00], ["TopMetal1", 685.08, 1575.00], ["TopMetal1", 785.08, 1575.00], ["TopMetal1", 885.08, 1575.00], ["TopMetal1", 985.08, 1575.00], ["TopMetal1", 1085.08, 1575.00], ["TopMetal1", 1185.08, 1575.00], ["TopMetal1", 1285.08, 1575.00], ["TopMetal1", 1385.08, 1575.00], ["TopMetal1", 1485.08, 1575.00], ["TopMetal1", 1585.08, 1575.00], ["TopMetal1", 1685.08, 1575.00], ["TopMetal1", 1785.08, 1575.00], ["TopMetal1", 1885.08, 1575.00], ["TopMetal1", 1985.08, 1575.00], ["TopMetal1", 2085.08, 1575.00], ["TopMetal1", 2185.08, 1575.00], ["TopMetal1", 2285.08, 1575.00], ["TopMetal1", 2385.08, 1575.00], ["TopMetal1", 2485.08, 1575.00], ["TopMetal1", 2585.08, 1575.00], ["TopMetal1", 2685.08, 1575.00], ["TopMetal1", 85.08, 1675.00], ["TopMetal1", 185.08, 1675.00], ["TopMetal1", 285.08, 1675.00], ["TopMetal1", 385.08, 1675.00], ["TopMetal1", 485.08, 1675.00], ["TopMetal1", 585.08, 1675.00], ["TopMetal1", 685.08, 1675.00], ["TopMetal1", 785.08, 1675.00], ["TopMetal1", 885.08, 1675.00], ["TopMetal1", 985.08, 1675.00], ["TopMetal1", 1085.08, 1675.00], ["TopMetal1", 1185.08, 1675.00], ["TopMetal1", 1285.08, 1675.00], ["TopMetal1", 1385.08, 1675.00], ["TopMetal1", 1485.08, 1675.00], ["TopMetal1", 1585.08, 1675.00], ["TopMetal1", 1685.08, 1675.00], ["TopMetal1", 1785.08, 1675.00], ["TopMetal1", 1885.08, 1675.00], ["TopMetal1", 1985.08, 1675.00], ["TopMetal1", 2085.08, 1675.00], ["TopMetal1", 2185.08, 1675.00], ["TopMetal1", 2285.08, 1675.00], ["TopMetal1", 2385.08, 1675.00], ["TopMetal1", 2485.08, 1675.00], ["TopMetal1", 2585.08, 1675.00], ["TopMetal1", 2685.08, 1675.00], ["TopMetal1", 85.08, 1775.00], ["TopMetal1", 185.08, 1775.00], ["TopMetal1", 285.08, 1775.00], ["TopMetal1", 385.08, 1775.00], ["TopMetal1", 485.08, 1775.00], ["TopMetal1", 585.08, 1775.00], ["TopMetal1", 685.08, 1775.00], ["TopMetal1", 785.08, 1775.00], ["TopMetal1", 885.08, 1775.00], ["TopMetal1", 985.08, 1775.00], ["TopMetal1", 1085.08, 1775.00], ["TopMetal1", 1185.08, 1775.00], ["TopMetal1", 1285.08, 1775.00], ["TopMetal1", 1385.08, 1775.00], ["TopMetal1", 1485.08, 1775.00], ["TopMetal1", 1585.08, 1775.00], ["TopMetal1", 1685.08, 1775.00], ["TopMetal1", 1785.08, 1775.00], ["TopMetal1", 1885.08, 1775.00], ["TopMetal1", 1985.08, 1775.00], ["TopMetal1", 2085.08, 1775.00], ["TopMetal1", 2185.08, 1775.00], ["TopMetal1", 2285.08, 1775.00], ["TopMetal1", 2385.08, 1775.00], ["TopMetal1", 2485.08, 1775.00], ["TopMetal1", 2585.08, 1775.00], ["TopMetal1", 2685.08, 1775.00]]
