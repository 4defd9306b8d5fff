# every cell must lie within 100 um of a spare cluster
set spare_reach 100
