# Planted faults drawn into tests/mutants.tsv

.PHONY: mutants mutants-draw

# Rows run side by side, each in its own copy of the tree
MUTANT_JOBS ?= 3

mutants:
	python3 flow/mutants.py run --build $(BUILD) --jobs $(MUTANT_JOBS)
