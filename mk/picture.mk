# Layout picture at the top of the README, drawn from the final database

PICTURE_TITLE ?= run $(FLOW_VARIANT)
PICTURE_ODB ?= $(FINAL_RESULTS)/6_final.odb
PICTURE_SHAPES ?= $(FLOW_REPORTS)/llc_layout_shapes.txt
PICTURE_PNG ?= runs/llc_tag_layout.png
PICTURE_SPARES ?= runs/spare_cells.txt

.PHONY: readme-picture
readme-picture: $(PICTURE_ODB) scripts/layout_shapes.tcl scripts/draw_floorplan.py
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_SHAPES=$(PICTURE_SHAPES) openroad -exit -no_splash -threads 2 scripts/layout_shapes.tcl
	$(PYTHON_EXE) scripts/draw_floorplan.py $(PICTURE_SHAPES) $(PICTURE_PNG) --title "$(PICTURE_TITLE)" \
		--spares $(PICTURE_SPARES)
