# MINIMUM AREA
# The kit's Metal4 minimum-area rule (M4.d) on the top's GDS with the partitions drawn in full. It stands in for
# sign-off's DRC of that rule at the partitions' edges, where sign-off reads each partition as a black box and there
# misses the Metal4 of the partition's own vias (signoff/pending, drx_top:drc). The script reads the rule's layer
# and limit from the kit's deck.
MIN_AREA_DIR := build/min_area
MIN_AREA_RULES := M4.d

min-area:
	mkdir -p $(MIN_AREA_DIR)
	python3 scripts/min_area.py $(TOP)/final.gds drx_top $(MIN_AREA_RULES) --report $(MIN_AREA_DIR)/drx_top.txt

# The check on its two cases: a stub that ends on a via passes, the same stub alone fails.
min-area-faults:
	mkdir -p $(MIN_AREA_DIR)
	python3 scripts/min_area.py tests/cases/min_area_landed.txt top $(MIN_AREA_RULES)
	! python3 scripts/min_area.py tests/cases/min_area_stub.txt top $(MIN_AREA_RULES) > $(MIN_AREA_DIR)/stub.log
	grep -q "M4.d 0.1140 um2 at (778.460, 399.270)" $(MIN_AREA_DIR)/stub.log
	@echo "MIN AREA CHECK PASSED"
