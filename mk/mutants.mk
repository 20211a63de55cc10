# Planted faults drawn into tests/mutants.tsv

.PHONY: mutants mutants-draw

mutants:
	python3 flow/mutants.py run --build $(BUILD)
