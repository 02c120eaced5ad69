# PICTURES
# The core_clk tree with its gated trees, from the routed wires of a final database, for the README
# and the run record. The caption names the run, for example CLOCK_TREE_RUN=r26.
# The database is no prerequisite, so that a missing one fails here rather than starting the flow.
CLOCK_TREE_ODB ?= $(FLOW_DIR)/6_final.odb
CLOCK_TREE_PICTURE ?= $(FLOW_DIR)/clock_tree.png
CLOCK_TREE_RUN ?=

.PHONY: clock-tree-picture
clock-tree-picture: scripts/clock_tree_picture.tcl scripts/clock_tree_picture.py
	mkdir -p $(dir $(CLOCK_TREE_PICTURE))
	CHECK_ODB=$(CLOCK_TREE_ODB) PICTURE_TEXT=$(CLOCK_TREE_PICTURE:.png=.txt) $(CHECK_OPENROAD) scripts/clock_tree_picture.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py $(CLOCK_TREE_PICTURE:.png=.txt) $(CLOCK_TREE_PICTURE) "$(CLOCK_TREE_RUN)"
