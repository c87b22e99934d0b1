# Made by scripts/power_sources.py from the derivative's floorplan DEF (make floorplan DESIGN=thurso_spm8); do not edit by hand.
[power]
sources.VDD = [
    ["TopMetal1", 71.56, 71.56], ["TopMetal1", 147.16, 71.56], ["TopMetal1", 222.76, 71.56], ["TopMetal1", 298.36, 71.56],
    ["TopMetal1", 373.96, 71.56], ["TopMetal1", 449.56, 71.56], ["TopMetal1", 525.16, 71.56], ["TopMetal1", 600.76, 71.56],
    ["TopMetal1", 676.36, 71.56], ["TopMetal1", 751.96, 71.56], ["TopMetal1", 827.56, 71.56], ["TopMetal1", 903.16, 71.56],
    ["TopMetal1", 978.76, 71.56], ["TopMetal1", 1054.36, 71.56], ["TopMetal1", 1129.96, 71.56], ["TopMetal1", 1205.56, 71.56],
    ["TopMetal1", 1281.16, 71.56], ["TopMetal1", 1356.76, 71.56], ["TopMetal1", 1432.36, 71.56], ["TopMetal1", 1507.96, 71.56],
    ["TopMetal1", 1583.56, 71.56], ["TopMetal1", 1659.16, 71.56], ["TopMetal1", 1734.76, 71.56], ["TopMetal1", 1810.36, 71.56],
    ["TopMetal1", 1885.96, 71.56], ["TopMetal1", 1961.56, 71.56], ["TopMetal1", 2037.16, 71.56], ["TopMetal1", 2112.76, 71.56],
    ["TopMetal1", 2188.36, 71.56], ["TopMetal1", 2263.96, 71.56], ["TopMetal1", 2339.56, 71.56], ["TopMetal1", 2415.16, 71.56],
    ["TopMetal1", 2490.76, 71.56], ["TopMetal1", 2566.36, 71.56], ["TopMetal1", 2641.96, 71.56], ["TopMetal1", 71.56, 373.96],
    ["TopMetal1", 147.16, 373.96], ["TopMetal1", 222.76, 373.96], ["TopMetal1", 298.36, 373.96], ["TopMetal1", 373.96, 373.96],
    ["TopMetal1", 449.56, 373.96], ["TopMetal1", 525.16, 373.96], ["TopMetal1", 600.76, 373.96], ["TopMetal1", 676.36, 373.96],
    ["TopMetal1", 751.96, 373.96], ["TopMetal1", 827.56, 373.96], ["TopMetal1", 903.16, 373.96], ["TopMetal1", 978.76, 373.96],
    ["TopMetal1", 1054.36, 373.96], ["TopMetal1", 1129.96, 373.96], ["TopMetal1", 1205.56, 373.96], ["TopMetal1", 1281.16, 373.96],
    ["TopMetal1", 1356.76, 373.96], ["TopMetal1", 1432.36, 373.96], ["TopMetal1", 1507.96, 373.96], ["TopMetal1", 1583.56, 373.96],
    ["TopMetal1", 1659.16, 373.96], ["TopMetal1", 1734.76, 373.96], ["TopMetal1", 1810.36, 373.96], ["TopMetal1", 1885.96, 373.96],
    ["TopMetal1", 1961.56, 373.96], ["TopMetal1", 2037.16, 373.96], ["TopMetal1", 2112.76, 373.96], ["TopMetal1", 2188.36, 373.96],
    ["TopMetal1", 2263.96, 373.96], ["TopMetal1", 2339.56, 373.96], ["TopMetal1", 2415.16, 373.96], ["TopMetal1", 2490.76, 373.96],
    ["TopMetal1", 2566.36, 373.96], ["TopMetal1", 2641.96, 373.96], ["TopMetal1", 71.56, 676.36], ["TopMetal1", 147.16, 676.36],
    ["TopMetal1", 222.76, 676.36], ["TopMetal1", 298.36, 676.36], ["TopMetal1", 373.96, 676.36], ["TopMetal1", 449.56, 676.36],
    ["TopMetal1", 525.16, 676.36], ["TopMetal1", 600.76, 676.36], ["TopMetal1", 676.36, 676.36], ["TopMetal1", 751.96, 676.36],
    ["TopMetal1", 827.56, 676.36], ["TopMetal1", 903.16, 676.36], ["TopMetal1", 978.76, 676.36], ["TopMetal1", 1054.36, 676.36],
    ["TopMetal1", 1129.96, 676.36], ["TopMetal1", 1205.56, 676.36], ["TopMetal1", 1281.16, 676.36], ["TopMetal1", 1356.76, 676.36],
    ["TopMetal1", 1432.36, 676.36], ["TopMetal1", 1507.96, 676.36], ["TopMetal1", 1583.56, 676.36], ["TopMetal1", 1659.16, 676.36],
    ["TopMetal1", 1734.76, 676.36], ["TopMetal1", 1810.36, 676.36], ["TopMetal1", 1885.96, 676.36], ["TopMetal1", 1961.56, 676.36],
    ["TopMetal1", 2037.16, 676.36], ["TopMetal1", 2112.76, 676.36], ["TopMetal1", 2188.36, 676.36], ["TopMetal1", 2263.96, 676.36],
    ["TopMetal1", 2339.56, 676.36], ["TopMetal1", 2415.16, 676.36], ["TopMetal1", 2490.76, 676.36], ["TopMetal1", 2566.36, 676.36],
    ["TopMetal1", 2641.96, 676.36], ["TopMetal1", 71.56, 978.76], ["TopMetal1", 147.16, 978.76], ["TopMetal1", 222.76, 978.76],
    ["TopMetal1", 298.36, 978.76], ["TopMetal1", 373.96, 978.76], ["TopMetal1", 449.56, 978.76], ["TopMetal1", 525.16, 978.76],
    ["TopMetal1", 600.76, 978.76], ["TopMetal1", 676.36, 978.76], ["TopMetal1", 751.96, 978.76], ["TopMetal1", 827.56, 978.76],
    ["TopMetal1", 903.16, 978.76], ["TopMetal1", 978.76, 978.76], ["TopMetal1", 1054.36, 978.76], ["TopMetal1", 1129.96, 978.76],
    ["TopMetal1", 1205.56, 978.76], ["TopMetal1", 1281.16, 978.76], ["TopMetal1", 1356.76, 978.76], ["TopMetal1", 1432.36, 978.76],
    ["TopMetal1", 1507.96, 978.76], ["TopMetal1", 1583.56, 978.76], ["TopMetal1", 1659.16, 978.76], ["TopMetal1", 1734.76, 978.76],
    ["TopMetal1", 1810.36, 978.76], ["TopMetal1", 1885.96, 978.76], ["TopMetal1", 1961.56, 978.76], ["TopMetal1", 2037.16, 978.76],
    ["TopMetal1", 2112.76, 978.76], ["TopMetal1", 2188.36, 978.76], ["TopMetal1", 2263.96, 978.76], ["TopMetal1", 2339.56, 978.76],
    ["TopMetal1", 2415.16, 978.76], ["TopMetal1", 2490.76, 978.76], ["TopMetal1", 2566.36, 978.76], ["TopMetal1", 2641.96, 978.76],
    ["TopMetal1", 71.56, 1281.16], ["TopMetal1", 147.16, 1281.16], ["TopMetal1", 222.76, 1281.16], ["TopMetal1", 298.36, 1281.16],
    ["TopMetal1", 373.96, 1281.16], ["TopMetal1", 449.56, 1281.16], ["TopMetal1", 525.16, 1281.16], ["TopMetal1", 600.76, 1281.16],
    ["TopMetal1", 676.36, 1281.16], ["TopMetal1", 751.96, 1281.16], ["TopMetal1", 827.56, 1281.16], ["TopMetal1", 903.16, 1281.16],
    ["TopMetal1", 978.76, 1281.16], ["TopMetal1", 1054.36, 1281.16], ["TopMetal1", 1129.96, 1281.16], ["TopMetal1", 1205.56, 1281.16],
    ["TopMetal1", 1281.16, 1281.16], ["TopMetal1", 1356.76, 1281.16], ["TopMetal1", 1432.36, 1281.16], ["TopMetal1", 1507.96, 1281.16],
    ["TopMetal1", 1583.56, 1281.16], ["TopMetal1", 1659.16, 1281.16], ["TopMetal1", 1734.76, 1281.16], ["TopMetal1", 1810.36, 1281.16],
    ["TopMetal1", 1885.96, 1281.16], ["TopMetal1", 1961.56, 1281.16], ["TopMetal1", 2037.16, 1281.16], ["TopMetal1", 2112.76, 1281.16],
    ["TopMetal1", 2188.36, 1281.16], ["TopMetal1", 2263.96, 1281.16], ["TopMetal1", 2339.56, 1281.16], ["TopMetal1", 2415.16, 1281.16],
    ["TopMetal1", 2490.76, 1281.16], ["TopMetal1", 2566.36, 1281.16], ["TopMetal1", 2641.96, 1281.16], ["TopMetal1", 71.56, 1583.56],
    ["TopMetal1", 147.16, 1583.56], ["TopMetal1", 222.76, 1583.56], ["TopMetal1", 298.36, 1583.56], ["TopMetal1", 373.96, 1583.56],
    ["TopMetal1", 449.56, 1583.56], ["TopMetal1", 525.16, 1583.56], ["TopMetal1", 600.76, 1583.56], ["TopMetal1", 676.36, 1583.56],
    ["TopMetal1", 751.96, 1583.56], ["TopMetal1", 827.56, 1583.56], ["TopMetal1", 903.16, 1583.56], ["TopMetal1", 978.76, 1583.56],
    ["TopMetal1", 1054.36, 1583.56], ["TopMetal1", 1129.96, 1583.56], ["TopMetal1", 1205.56, 1583.56], ["TopMetal1", 1281.16, 1583.56],
    ["TopMetal1", 1356.76, 1583.56], ["TopMetal1", 1432.36, 1583.56], ["TopMetal1", 1507.96, 1583.56], ["TopMetal1", 1583.56, 1583.56],
    ["TopMetal1", 1659.16, 1583.56], ["TopMetal1", 1734.76, 1583.56], ["TopMetal1", 1810.36, 1583.56], ["TopMetal1", 1885.96, 1583.56],
    ["TopMetal1", 1961.56, 1583.56], ["TopMetal1", 2037.16, 1583.56], ["TopMetal1", 2112.76, 1583.56], ["TopMetal1", 2188.36, 1583.56],
    ["TopMetal1", 2263.96, 1583.56], ["TopMetal1", 2339.56, 1583.56], ["TopMetal1", 2415.16, 1583.56], ["TopMetal1", 2490.76, 1583.56],
    ["TopMetal1", 2566.36, 1583.56], ["TopMetal1", 2641.96, 1583.56],
]
sources.VSS = [
    ["TopMetal1", 33.76, 33.76], ["TopMetal1", 109.36, 33.76], ["TopMetal1", 184.96, 33.76], ["TopMetal1", 260.56, 33.76],
    ["TopMetal1", 336.16, 33.76], ["TopMetal1", 411.76, 33.76], ["TopMetal1", 487.36, 33.76], ["TopMetal1", 562.96, 33.76],
    ["TopMetal1", 638.56, 33.76], ["TopMetal1", 714.16, 33.76], ["TopMetal1", 789.76, 33.76], ["TopMetal1", 865.36, 33.76],
    ["TopMetal1", 940.96, 33.76], ["TopMetal1", 1016.56, 33.76], ["TopMetal1", 1092.16, 33.76], ["TopMetal1", 1167.76, 33.76],
    ["TopMetal1", 1243.36, 33.76], ["TopMetal1", 1318.96, 33.76], ["TopMetal1", 1394.56, 33.76], ["TopMetal1", 1470.16, 33.76],
    ["TopMetal1", 1545.76, 33.76], ["TopMetal1", 1621.36, 33.76], ["TopMetal1", 1696.96, 33.76], ["TopMetal1", 1772.56, 33.76],
    ["TopMetal1", 1848.16, 33.76], ["TopMetal1", 1923.76, 33.76], ["TopMetal1", 1999.36, 33.76], ["TopMetal1", 2074.96, 33.76],
    ["TopMetal1", 2150.56, 33.76], ["TopMetal1", 2226.16, 33.76], ["TopMetal1", 2301.76, 33.76], ["TopMetal1", 2377.36, 33.76],
    ["TopMetal1", 2452.96, 33.76], ["TopMetal1", 2528.56, 33.76], ["TopMetal1", 2604.16, 33.76], ["TopMetal1", 2679.76, 33.76],
    ["TopMetal1", 33.76, 336.16], ["TopMetal1", 109.36, 336.16], ["TopMetal1", 184.96, 336.16], ["TopMetal1", 260.56, 336.16],
    ["TopMetal1", 336.16, 336.16], ["TopMetal1", 411.76, 336.16], ["TopMetal1", 487.36, 336.16], ["TopMetal1", 562.96, 336.16],
    ["TopMetal1", 638.56, 336.16], ["TopMetal1", 714.16, 336.16], ["TopMetal1", 789.76, 336.16], ["TopMetal1", 865.36, 336.16],
    ["TopMetal1", 940.96, 336.16], ["TopMetal1", 1016.56, 336.16], ["TopMetal1", 1092.16, 336.16], ["TopMetal1", 1167.76, 336.16],
    ["TopMetal1", 1243.36, 336.16], ["TopMetal1", 1318.96, 336.16], ["TopMetal1", 1394.56, 336.16], ["TopMetal1", 1470.16, 336.16],
    ["TopMetal1", 1545.76, 336.16], ["TopMetal1", 1621.36, 336.16], ["TopMetal1", 1696.96, 336.16], ["TopMetal1", 1772.56, 336.16],
    ["TopMetal1", 1848.16, 336.16], ["TopMetal1", 1923.76, 336.16], ["TopMetal1", 1999.36, 336.16], ["TopMetal1", 2074.96, 336.16],
    ["TopMetal1", 2150.56, 336.16], ["TopMetal1", 2226.16, 336.16], ["TopMetal1", 2301.76, 336.16], ["TopMetal1", 2377.36, 336.16],
    ["TopMetal1", 2452.96, 336.16], ["TopMetal1", 2528.56, 336.16], ["TopMetal1", 2604.16, 336.16], ["TopMetal1", 2679.76, 336.16],
    ["TopMetal1", 33.76, 638.56], ["TopMetal1", 109.36, 638.56], ["TopMetal1", 184.96, 638.56], ["TopMetal1", 260.56, 638.56],
    ["TopMetal1", 336.16, 638.56], ["TopMetal1", 411.76, 638.56], ["TopMetal1", 487.36, 638.56], ["TopMetal1", 562.96, 638.56],
    ["TopMetal1", 638.56, 638.56], ["TopMetal1", 714.16, 638.56], ["TopMetal1", 789.76, 638.56], ["TopMetal1", 865.36, 638.56],
    ["TopMetal1", 940.96, 638.56], ["TopMetal1", 1016.56, 638.56], ["TopMetal1", 1092.16, 638.56], ["TopMetal1", 1167.76, 638.56],
    ["TopMetal1", 1243.36, 638.56], ["TopMetal1", 1318.96, 638.56], ["TopMetal1", 1394.56, 638.56], ["TopMetal1", 1470.16, 638.56],
    ["TopMetal1", 1545.76, 638.56], ["TopMetal1", 1621.36, 638.56], ["TopMetal1", 1696.96, 638.56], ["TopMetal1", 1772.56, 638.56],
    ["TopMetal1", 1848.16, 638.56], ["TopMetal1", 1923.76, 638.56], ["TopMetal1", 1999.36, 638.56], ["TopMetal1", 2074.96, 638.56],
    ["TopMetal1", 2150.56, 638.56], ["TopMetal1", 2226.16, 638.56], ["TopMetal1", 2301.76, 638.56], ["TopMetal1", 2377.36, 638.56],
    ["TopMetal1", 2452.96, 638.56], ["TopMetal1", 2528.56, 638.56], ["TopMetal1", 2604.16, 638.56], ["TopMetal1", 2679.76, 638.56],
    ["TopMetal1", 33.76, 940.96], ["TopMetal1", 109.36, 940.96], ["TopMetal1", 184.96, 940.96], ["TopMetal1", 260.56, 940.96],
    ["TopMetal1", 336.16, 940.96], ["TopMetal1", 411.76, 940.96], ["TopMetal1", 487.36, 940.96], ["TopMetal1", 562.96, 940.96],
    ["TopMetal1", 638.56, 940.96], ["TopMetal1", 714.16, 940.96], ["TopMetal1", 789.76, 940.96], ["TopMetal1", 865.36, 940.96],
    ["TopMetal1", 940.96, 940.96], ["TopMetal1", 1016.56, 940.96], ["TopMetal1", 1092.16, 940.96], ["TopMetal1", 1167.76, 940.96],
    ["TopMetal1", 1243.36, 940.96], ["TopMetal1", 1318.96, 940.96], ["TopMetal1", 1394.56, 940.96], ["TopMetal1", 1470.16, 940.96],
    ["TopMetal1", 1545.76, 940.96], ["TopMetal1", 1621.36, 940.96], ["TopMetal1", 1696.96, 940.96], ["TopMetal1", 1772.56, 940.96],
    ["TopMetal1", 1848.16, 940.96], ["TopMetal1", 1923.76, 940.96], ["TopMetal1", 1999.36, 940.96], ["TopMetal1", 2074.96, 940.96],
    ["TopMetal1", 2150.56, 940.96], ["TopMetal1", 2226.16, 940.96], ["TopMetal1", 2301.76, 940.96], ["TopMetal1", 2377.36, 940.96],
    ["TopMetal1", 2452.96, 940.96], ["TopMetal1", 2528.56, 940.96], ["TopMetal1", 2604.16, 940.96], ["TopMetal1", 2679.76, 940.96],
    ["TopMetal1", 33.76, 1243.36], ["TopMetal1", 109.36, 1243.36], ["TopMetal1", 184.96, 1243.36], ["TopMetal1", 260.56, 1243.36],
    ["TopMetal1", 336.16, 1243.36], ["TopMetal1", 411.76, 1243.36], ["TopMetal1", 487.36, 1243.36], ["TopMetal1", 562.96, 1243.36],
    ["TopMetal1", 638.56, 1243.36], ["TopMetal1", 714.16, 1243.36], ["TopMetal1", 789.76, 1243.36], ["TopMetal1", 865.36, 1243.36],
    ["TopMetal1", 940.96, 1243.36], ["TopMetal1", 1016.56, 1243.36], ["TopMetal1", 1092.16, 1243.36], ["TopMetal1", 1167.76, 1243.36],
    ["TopMetal1", 1243.36, 1243.36], ["TopMetal1", 1318.96, 1243.36], ["TopMetal1", 1394.56, 1243.36], ["TopMetal1", 1470.16, 1243.36],
    ["TopMetal1", 1545.76, 1243.36], ["TopMetal1", 1621.36, 1243.36], ["TopMetal1", 1696.96, 1243.36], ["TopMetal1", 1772.56, 1243.36],
    ["TopMetal1", 1848.16, 1243.36], ["TopMetal1", 1923.76, 1243.36], ["TopMetal1", 1999.36, 1243.36], ["TopMetal1", 2074.96, 1243.36],
    ["TopMetal1", 2150.56, 1243.36], ["TopMetal1", 2226.16, 1243.36], ["TopMetal1", 2301.76, 1243.36], ["TopMetal1", 2377.36, 1243.36],
    ["TopMetal1", 2452.96, 1243.36], ["TopMetal1", 2528.56, 1243.36], ["TopMetal1", 2604.16, 1243.36], ["TopMetal1", 2679.76, 1243.36],
    ["TopMetal1", 33.76, 1545.76], ["TopMetal1", 109.36, 1545.76], ["TopMetal1", 184.96, 1545.76], ["TopMetal1", 260.56, 1545.76],
    ["TopMetal1", 336.16, 1545.76], ["TopMetal1", 411.76, 1545.76], ["TopMetal1", 487.36, 1545.76], ["TopMetal1", 562.96, 1545.76],
    ["TopMetal1", 638.56, 1545.76], ["TopMetal1", 714.16, 1545.76], ["TopMetal1", 789.76, 1545.76], ["TopMetal1", 865.36, 1545.76],
    ["TopMetal1", 940.96, 1545.76], ["TopMetal1", 1016.56, 1545.76], ["TopMetal1", 1092.16, 1545.76], ["TopMetal1", 1167.76, 1545.76],
    ["TopMetal1", 1243.36, 1545.76], ["TopMetal1", 1318.96, 1545.76], ["TopMetal1", 1394.56, 1545.76], ["TopMetal1", 1470.16, 1545.76],
    ["TopMetal1", 1545.76, 1545.76], ["TopMetal1", 1621.36, 1545.76], ["TopMetal1", 1696.96, 1545.76], ["TopMetal1", 1772.56, 1545.76],
    ["TopMetal1", 1848.16, 1545.76], ["TopMetal1", 1923.76, 1545.76], ["TopMetal1", 1999.36, 1545.76], ["TopMetal1", 2074.96, 1545.76],
    ["TopMetal1", 2150.56, 1545.76], ["TopMetal1", 2226.16, 1545.76], ["TopMetal1", 2301.76, 1545.76], ["TopMetal1", 2377.36, 1545.76],
    ["TopMetal1", 2452.96, 1545.76], ["TopMetal1", 2528.56, 1545.76], ["TopMetal1", 2604.16, 1545.76], ["TopMetal1", 2679.76, 1545.76],
]
