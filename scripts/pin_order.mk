# PIN ORDER
# The slice above reads pin_order_north.txt and the slice below pin_order_south.txt. Pins are fixed at the
# floorplan, so the placed layout serves until a later stage's DEF is named here.
HANDOFF_DIR ?= $(BUILD)/handoff
PIN_ORDER_STAGE ?= place
PIN_ORDER_DEF ?= $(BUILD)/place/$(TOP).def

.PHONY: pin-order

pin-order: $(PIN_ORDER_STAGE)
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) scripts/pin_order.py $(PIN_ORDER_DEF) --ports rtl/$(TOP).sv --out $(HANDOFF_DIR)
