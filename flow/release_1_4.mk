# RELEASE 1.4: DYNAMIC POWER AT THE WORKLOAD
# One source copy of rtl/, tb/, model/ and tests/ under build/power/src, with the trigger delay
# patches and then the power patches applied. The 1.4 partition and the 1.4 top both name its
# partition files, at the same paths.
POWER_NAME := power
POWER_DIR := eco/$(POWER_NAME)
POWER_BUILD := $(BUILD)/$(POWER_NAME)
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch $(ECO_DIR)/model.patch $(sort $(wildcard $(POWER_DIR)/*.patch))

.PHONY: power-src

power-src:
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r rtl tb model tests $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do \
	  patch -d $(POWER_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
