source $::env(CASE_SETTINGS)

# every cell within 100 um of a cluster, which the derivative's 34 clusters cannot give
set spare_reach 100
