# EVEN OUT THE TREE
# Rounds are judged clock by clock against skew, limits and worst slack on the last estimate.
repair_clock_tree
