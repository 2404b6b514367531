# Setup repair at the placement estimate, before detailed placement

# The grade's multiplier stages fail by up to 80 ps at placement. Swapping
# and sizing their cells here, with the margin of the repair behind the tree,
# lets placement be judged with the cells that routing will see.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
