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
