PYTHON ?= python3
IMAGE ?= PHI
SEED ?= 1
PNR_FLAGS ?=

.PHONY: test tables cases model figures pnr release clean

test:
	$(PYTHON) scripts/ci.py

tables:
	$(PYTHON) model/gen_sl_tables.py
	$(PYTHON) model/gen_chamber_tables.py
	$(PYTHON) model/gen_atan_tables.py

cases:
	$(PYTHON) model/write_cases.py --all

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C protocol model
	$(MAKE) -C protocol model-faults

figures:
	$(PYTHON) scripts/update_figures.py

pnr:
	bash scripts/pnr.sh $(IMAGE) $(SEED) $(PNR_FLAGS)

release:
	SEED=$(SEED) bash scripts/release.sh

clean:
	rm -rf build/ci build/pnr
