# Depth sweep of the lossless envelope, all eight channels on one trigger

ENVELOPE_DIR ?= build/envelope_sweep

.PHONY: envelope-sweep

envelope-sweep:
	$(TIME) env SWEEP_DIR=$(ENVELOPE_DIR) CELL_MODELS=$(CELL_MODELS) scripts/envelope_sweep.sh
