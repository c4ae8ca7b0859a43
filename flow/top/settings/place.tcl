# Top global placement settings

# Target density of the placer's bins
# The top's own cells fill about a tenth of the free core. At 0.55 the
# placer packed the metric engine around the lanes' east pins and global
# routing overflowed there (top run 6), so the bins are held lower and the
# engine spreads into the gaps between the stores.
set place_density 0.40
