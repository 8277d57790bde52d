.PHONY: unit-picture

# Highlights need the viewer's GUI, which runs offscreen here. The picture is cut to 32 colours
# to keep it near 100 kB.
unit-picture: runs/floorplan.png
runs/floorplan.png: $(FLOW_DIR)/final.def flow/unit_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/unit_picture.png $(VIEWER) -gui -log $(FLOW_DIR)/unit_picture.log flow/unit_picture.tcl
	convert $(FLOW_DIR)/unit_picture.png +dither -colors 32 $@
