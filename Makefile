# Urmia-DPD build

# Tools where they lie on the machine
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

SIGNOFF_CONFIG := signoff/urmia_dpd.toml
PLACED_DB = build/flow/results/asap7/urmia_dpd/base/3_3_place_gp.odb

.PHONY: all bench bench-broken xcheck ci ci-signoff ci-early

all: place

# Function: the two benches under signoff, then the four-state reset simulation
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Main bench on damaged copies of the RTL, each caught by its own check (about 4 minutes, outside CI)
bench-broken:
	tests/cases/bench_broken/run.sh

xcheck:
	tests/cases/xcheck/run.sh

# CI: sign-off's function checks, the four-state simulation, the flow through global
# placement with its own checks, and sign-off's early checks on the placed database.
ci: ci-signoff xcheck ci-place ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Implementation flow: synth, floorplan, place, ci-place, check-floorplan
include flow/flow.mk
