# RELEASE 1.3
# The released top is the layout of release 1.2. Its sign-off feeds the supply at the bumps'
# landings: on every M9 strap of the bump's net whose centre line lies under the 20 um landing, one
# point every 2 um along it (the integration notes' bump interface). Straps stay inside the core,
# which the floorplan gives.
R13_SUPPLY := signoff/sde_top_1_3.power.toml
R13_CUT_PITCH := 2.0
R13_CORE = $(shell sed -n 's/^export CORE_AREA = //p' $(TOP_BUILD)/floorplan.mk)

.PHONY: sde_top_1_3-bumps sde_top_1_3-bumps-check

sde_top_1_3-bumps:
	test -n "$(R13_CORE)"
	python3 flow/sde_top/bumps.py --plan flow/sde_top/supply_plan.tcl --feed landing --cut-pitch $(R13_CUT_PITCH) \
	  --core $(R13_CORE) --out $(R13_SUPPLY)

sde_top_1_3-bumps-check:
	test -n "$(R13_CORE)"
	python3 flow/sde_top/bumps.py --plan flow/sde_top/supply_plan.tcl --feed landing --cut-pitch $(R13_CUT_PITCH) \
	  --core $(R13_CORE) --out $(TOP_BUILD)/sde_top_1_3.power.toml
	cmp $(TOP_BUILD)/sde_top_1_3.power.toml $(R13_SUPPLY)

# OWN CHECKS OF THE RELEASED TOP
# The ECO's checks on its layout (targets with the drop stand-in fed at one point a bump,
# equivalence, reset and scan simulation), the drop stand-in again fed at the landings, the split of
# the drop with the check's sink under both feeds, the check's drop at every partition under both
# feeds, the flow's hold against the released top's sign-off, and the landing supply file against
# the floorplan.
R13_NAME := sde_top_1_3
R13_SIGNOFF := $(BUILD)/signoff/$(R13_NAME)
R13_GAP_COUNT ?= 200

.PHONY: r13-ir r13-hold-gap r13-checks r13-one-point r13-drop-table

# DROP UNDER BOTH FEEDS
# The drop check alone under the release 1.2 configuration, one point a bump, on the same layout,
# and the drop at every partition from both runs' voltage files.
R13_ONE_POINT := $(BUILD)/signoff/$(R13_NAME).one_point

r13-one-point: channel-report
	signoff run signoff/sde_top_trig_delay.toml --only ir -j $(SIGNOFF_JOBS) --out $(R13_ONE_POINT)

r13-drop-table:
	python3 signoff/scripts/drop_table.py --run landing $(R13_SIGNOFF) --run "one point" $(R13_ONE_POINT) \
	  > $(ECO_BUILD)/drop_table.txt; status=$$?; cat $(ECO_BUILD)/drop_table.txt; exit $$status

r13-ir:
	status=0; \
	$(MAKE) targets-ir TARGETS_TOP_DEF=$(ECO_BUILD)/final.def TARGETS_BUILD=$(ECO_BUILD)/targets_landing \
	  TARGETS_SOURCES=$(R13_SUPPLY) || status=1; \
	for sources in signoff/sde_top.power.toml $(R13_SUPPLY); do \
	  $(MAKE) targets-ir-split TARGETS_TOP_DEF=$(ECO_BUILD)/final.def TARGETS_BUILD=$(ECO_BUILD)/targets_landing \
	    TARGETS_SOURCES=$$sources || status=1; \
	done; \
	exit $$status

r13-hold-gap:
	mkdir -p $(ECO_BUILD)/gap
	for mode in func shift; do \
	  HOLD_DB=$(ECO_RESULTS)/6_final.odb HOLD_SPEF=$(ECO_RESULTS)/6_final.spef HOLD_SDC=flow/sdc/sde_top_$$mode.sdc \
	  TOP_VIEWS=$(TOP_VIEWS) HOLD_COUNT=$(R13_GAP_COUNT) HOLD_REPORT=$(ECO_BUILD)/gap/flow_hold_$$mode.tsv \
	    $(TOP_PNR_RUN) flow/sde_top/hold_endpoints.tcl > $(ECO_BUILD)/gap/hold_endpoints_$$mode.log 2>&1 || exit 1; \
	  python3 flow/hold_gap.py --label $$mode --flow $(ECO_BUILD)/gap/flow_hold_$$mode.tsv \
	    --signoff $(R13_SIGNOFF)/timing/$$mode/FF/sta.tsv || exit 1; \
	done

r13-checks:
	status=0; \
	$(MAKE) sde_top_1_3-bumps-check || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) r13-ir || status=1; \
	$(MAKE) r13-drop-table || status=1; \
	$(MAKE) r13-hold-gap || status=1; \
	exit $$status
