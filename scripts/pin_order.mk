# PIN ORDER
# Each edge gets a file in the slice's own frame, and the slices above and below get the facing edge in theirs
# (pin_order_slice_above.txt, pin_order_slice_below.txt). Pins are fixed at the floorplan, so the placed layout
# serves until a later stage's DEF is named here.
HANDOFF_DIR ?= $(BUILD)/handoff
PIN_ORDER_STAGE ?= place
PIN_ORDER_DEF ?= $(BUILD)/place/$(TOP).def

.PHONY: pin-order

pin-order: $(PIN_ORDER_STAGE)
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) --ports rtl/$(TOP).sv --settings flow/settings.tcl \
	  --cell $(HANDOFF_CELL) --out $(HANDOFF_DIR)
