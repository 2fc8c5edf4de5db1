# Pad map document from the final layout
#
# Included by the top-level Makefile, whose PD_DIR and OPENROAD it uses.

PAD_MAP_DOC := doc/pad_map.rst
PAD_MAP_RUN = $(OPENROAD) -threads 1 -python scripts/pad_map.py --odb $(PD_DIR)/6_final.odb \
    --settings flow/settings/floorplan.tcl --out $(PAD_MAP_DOC)

.PHONY: pad-map check-pad-map

pad-map: $(PD_DIR)/6_final.odb
	$(PAD_MAP_RUN)

# Fails when the document no longer matches the layout or the layout leaves the pad map
check-pad-map: $(PD_DIR)/6_final.odb
	$(PAD_MAP_RUN) --check
