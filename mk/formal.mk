# Murphi protocol models, run outside CI

FORMAL_DIR := $(BUILD)/formal
FORMAL_CHECK := formal/check-model
RUMUR_VERSION := $(shell rumur --version 2>&1 | head -1)
LANE_OPTIONS := --deadlock-detection stuttering
SPOOL_OPTIONS := --deadlock-detection stuck

.PHONY: model model-lane model-spool rumur-present

model: rumur-present $(FORMAL_DIR)/lane.pass $(FORMAL_DIR)/spool.pass $(FORMAL_DIR)/spool_order.pass
	@for name in lane spool spool_order; do echo "model $$name: $$(cat $(FORMAL_DIR)/$$name.pass)"; done

model-lane: rumur-present $(FORMAL_DIR)/lane.pass
model-spool: rumur-present $(FORMAL_DIR)/spool.pass $(FORMAL_DIR)/spool_order.pass

rumur-present:
	@command -v rumur >/dev/null || { echo "model: FAIL, rumur is not installed (apt-get install rumur)"; exit 1; }

$(eval $(call stamp,formal-lane,formal/lane.m $(FORMAL_CHECK),$(RUMUR_VERSION) $(LANE_OPTIONS)))
$(eval $(call stamp,formal-spool,formal/spool.m $(FORMAL_CHECK),$(RUMUR_VERSION) $(SPOOL_OPTIONS)))

$(FORMAL_DIR)/lane.pass: $(BUILD)/stamps/formal-lane.sha
	$(FORMAL_CHECK) formal/lane.m $(FORMAL_DIR) $(LANE_OPTIONS)

$(FORMAL_DIR)/spool.pass: $(BUILD)/stamps/formal-spool.sha
	$(FORMAL_CHECK) formal/spool.m $(FORMAL_DIR) $(SPOOL_OPTIONS)

# Two output slots and two lanes that finish out of order. The liveness proof
# of this size does not finish in five minutes, so it checks safety only.
SPOOL_ORDER_SET := OUT_RING=2 DISPATCH=2
$(eval $(call stamp,formal-spool-order,formal/spool.m $(FORMAL_CHECK),$(RUMUR_VERSION) $(SPOOL_OPTIONS) $(SPOOL_ORDER_SET)))

$(FORMAL_DIR)/spool_order.pass: $(BUILD)/stamps/formal-spool-order.sha
	MODEL_NAME=spool_order MODEL_SET="$(SPOOL_ORDER_SET)" $(FORMAL_CHECK) formal/spool.m $(FORMAL_DIR) $(SPOOL_OPTIONS)

# Equivalence proofs of the faults listed as equivalent, with their controls
.PHONY: proofs

proofs:
	python3 formal/equivalence.py --build $(FORMAL_DIR)/proofs
