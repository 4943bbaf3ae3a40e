import sys

import klayout.db as kdb

# A Metal5 wire of minimum width on a reserved track inside the partition
# cell (y = 0.84 + 1.68 x 100 um from its origin), which every copy carries.
layout = kdb.Layout()
layout.read(sys.argv[1])
partition = layout.cell("gate_partition")
metal5 = layout.layer(67, 0)
partition.shapes(metal5).insert(kdb.Box(400000, 168840 - 100, 420000, 168840 + 100))
layout.write(sys.argv[2])
