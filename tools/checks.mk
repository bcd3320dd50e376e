# Equivalence and four-state reset checks of both levels (eqcheck, poppy)
include tools/eqcheck/eqcheck.mk
