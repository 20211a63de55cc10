# Bit-exact model, its tests and the generated test cases

MODEL_SRC := model/dflc.cpp model/lane.cpp model/encoder.cpp
MODEL_HDR := model/dfl_model.hpp
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror
DFLC := $(BUILD)/model/dflc

.PHONY: model-bin model-test model-cases model-ratio
test: model-test

model-bin: $(DFLC)

$(eval $(call stamp,model-src,$(MODEL_SRC) $(MODEL_HDR),$(CXX) $(MODEL_CXXFLAGS)))

$(DFLC): $(BUILD)/stamps/model-src.sha
	@mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) -o $@ $(MODEL_SRC)

model-test: $(DFLC)
	python3 tests/cases/generate.py --check
	DFLC=$(DFLC) python3 model/tests/test_dflc.py

model-cases:
	python3 tests/cases/generate.py

model-ratio: $(DFLC)
	$(DFLC) ratio --block 65536 $(sort $(wildcard tests/cases/rate_*.bin))
