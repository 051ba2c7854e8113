# CONGESTION MAP
# Global routing usage of a clock tree stage's DEF, so that floorplans can be
# compared before detailed routing. The DEF is only read, and no stage is
# rebuilt for it.
CONGESTION_DEF ?= build/cts/$(DESIGN)_cts.def
CONGESTION_DIR ?= build/congestion
CONGESTION_PNG ?= $(CONGESTION_DIR)/congestion.png
CONGESTION_STATS ?= $(CONGESTION_DIR)/congestion.txt
CONGESTION_CSV := $(CONGESTION_DIR)/gcells.csv
CONGESTION_MACROS := $(CONGESTION_DIR)/macros.csv

.PHONY: congestion-map
congestion-map:
	mkdir -p $(CONGESTION_DIR) $(dir $(CONGESTION_PNG) $(CONGESTION_STATS))
	rm -f $(CONGESTION_CSV) $(CONGESTION_MACROS)
	CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_CSV=$(CONGESTION_CSV) CONGESTION_MACROS=$(CONGESTION_MACROS) \
	  openroad -no_init -exit flow/congestion.tcl 2>&1 | tee $(CONGESTION_DIR)/congestion.log
	python3 scripts/congestion_map.py $(CONGESTION_CSV) --macros $(CONGESTION_MACROS) \
	  --source $(CONGESTION_DEF) --png $(CONGESTION_PNG) --stats $(CONGESTION_STATS)
