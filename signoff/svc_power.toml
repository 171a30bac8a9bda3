# Written by scripts/power_sources.py from the die outline; run it again when the die changes.
[power]
sources.VDD = [["TopMetal1", 404.20, 635.04], ["TopMetal1", 1252.60, 635.04], ["TopMetal1", 2101.00, 635.04], ["TopMetal1", 2949.40, 635.04], ["TopMetal1", 3797.80, 635.04], ["TopMetal1", 4646.20, 635.04]]
sources.VSS = [["TopMetal1", 444.20, 635.04], ["TopMetal1", 1292.60, 635.04], ["TopMetal1", 2141.00, 635.04], ["TopMetal1", 2989.40, 635.04], ["TopMetal1", 3837.80, 635.04], ["TopMetal1", 4686.20, 635.04]]
