# ==============================================================================
# frozen_fallback.toml : what release 1.1's rebuild keeps of release 1.0
# ==============================================================================
# Release 1.1 is the full flow of the new RTL with release 1.0's floorplan,
# pin, grid and tree scripts (the issue's fallback). Placement could not be
# kept. The functional ECO that keeps every unchanged cell in place routes
# its patch only over most of the die, and its detailed router's repair
# iterations stop on pins of untouched nets (DRT-1231) in every try. A clean
# sign-off run of the ECO must also rebuild release 1.0's final database
# first, which takes about 3 h 10 min of stage time before any ECO stage
# (runs/eco_1_1.rst, sections 3 and 7).
#
# The start is release 1.0's placed database, rebuilt from its commit by
# make start-place and checked against release 1.0's digest by make
# check-start-place. Its 633 ports, its pin shapes, its die and its core equal
# those of release 1.0's final database, as read on both databases of
# release 1.0's rebuild.

[frozen]
start = "build/release-1.0/nsu/results/asap7/nsu/base/3_place.odb"
keep  = ["ports", "pins", "pin_order", "outline"]
