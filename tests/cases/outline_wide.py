# Bad input for flow/check_floorplan.py: a copy of a database whose die and core are one site
# wider than the fixed outline. The outline target must fail on it.
#   openroad -no_splash -no_init -exit -python tests/cases/outline_wide.py FLOORPLAN.odb build/checks/outline_wide.odb

import sys

import odb

source, output = sys.argv[1:3]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
site = int(round(0.054 * block.getDbUnitsPerMicron()))
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site, die.yMax()))
odb.write_db(db, output)
print(f"{output}: die widened by one site to {(die.dx() + site) / block.getDbUnitsPerMicron():.3f} um")
