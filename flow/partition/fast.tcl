# Fast grade partition settings

# Outline of release 1.0, 358 rows
set fixed_die_height 98.820

# Repair setup to 20 ps in hand after the tree and on the global routes. The
# hold repair that follows pads the macros' write mask and data inputs, which
# took 40 to 50 ps from those paths after a repair to 5 ps.
set setup_margin 20
