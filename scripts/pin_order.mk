# shader-port pin order: the committed copy for the core team, and the one the floorplan gives

PIN_ORDER = doc/shader_pin_order.txt
TOP_PIN_ORDER = $(TOP_PLACE_DIR)/reports/shader_pin_order.txt
PIN_ORDER_FAULT = build/pls_top/pin_order_fault

.PHONY: pin-order check-pin-order check-pin-order-fault

# $(call pin_order_check,DEF,FILE)
pin_order_check = python3 scripts/shader_pin_order.py $(1) -o $(2) && diff -u $(PIN_ORDER) $(2)

# the final top brings its pin order, which sign-off holds to the committed copy
$(TOP_PIN_ORDER): $(TOP_PLACE_DIR)/floorplan.odb scripts/shader_pin_order.py
	python3 scripts/shader_pin_order.py $(TOP_PLACE_DIR)/floorplan.def -o $@

final-top: $(TOP_PIN_ORDER)

check-pin-order: $(TOP_PLACE_DIR)/floorplan.odb
	@( $(call pin_order_check,$(TOP_PLACE_DIR)/floorplan.def,$(TOP_PIN_ORDER)) ) > $(TOP_PIN_ORDER).diff 2>&1 || \
	  { head -20 $(TOP_PIN_ORDER).diff; echo "check-pin-order: $(PIN_ORDER) is not the floorplan's order"; exit 1; }
	@echo "check-pin-order: $(PIN_ORDER) equals the floorplan's order"

# after a floorplan that moves the pins on purpose
pin-order: $(TOP_PIN_ORDER)
	cp $(TOP_PIN_ORDER) $(PIN_ORDER)

# the check must fail on a pin moved to the other layer and on a pin statement it cannot read
check-pin-order-fault: $(TOP_PLACE_DIR)/floorplan.odb
	rm -rf $(PIN_ORDER_FAULT)
	mkdir -p $(PIN_ORDER_FAULT)/layer $(PIN_ORDER_FAULT)/unread
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ LAYER M4/+ LAYER M6/' $(TOP_PLACE_DIR)/floorplan.def \
	  > $(PIN_ORDER_FAULT)/layer/floorplan.def
	sed '/^    - sh_req_data\[0\] /,/;/ s/+ PORT/+ PORT + ROTATED/' $(TOP_PLACE_DIR)/floorplan.def \
	  > $(PIN_ORDER_FAULT)/unread/floorplan.def
	@for fault in layer unread; do \
	  if ( $(call pin_order_check,$(PIN_ORDER_FAULT)/$$fault/floorplan.def,$(PIN_ORDER_FAULT)/$$fault/order.txt) ) \
	    > $(PIN_ORDER_FAULT)/$$fault/check.log 2>&1; then \
	    echo "check-pin-order-fault: the check passed the $$fault fault"; exit 1; \
	  fi; \
	  echo "check-pin-order-fault: the $$fault fault fails, as it must: $$(grep -m 1 -e '^shader_pin_order' -e '^[-+] ' $(PIN_ORDER_FAULT)/$$fault/check.log)"; \
	done
