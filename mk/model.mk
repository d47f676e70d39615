# =============================================================================
#  model.mk    Reference model checks and cross-check vectors
# =============================================================================

PYTHON        ?= /usr/bin/python3
BUILD         ?= build

MODEL_SOURCES := model/dbf_model.py model/make_vectors.py
MODEL_VECTORS := $(BUILD)/model/vectors.txt
MODEL_SEED    ?= 1
MODEL_PULSES  ?= 70

.PHONY: model model-accuracy model-cases model-faults

model: model-accuracy model-cases $(MODEL_VECTORS)

model-accuracy:
	$(PYTHON) -B model/test_accuracy.py

model-cases:
	$(PYTHON) -B model/test_cases.py

# Written under a temporary name and replayed before it is kept, so a
# broken run never leaves a file that looks current.
$(MODEL_VECTORS): $(MODEL_SOURCES)
	mkdir -p $(@D)
	$(PYTHON) -B model/make_vectors.py $(MODEL_SEED) $(MODEL_PULSES) $@.tmp
	$(PYTHON) -B model/make_vectors.py --check $@.tmp
	mv $@.tmp $@

# Each faulty variant must miss the weak tone case.
model-faults:
	$(PYTHON) -B model/test_accuracy.py --whole-lsb --expect-fail
	$(PYTHON) -B model/test_accuracy.py --no-leaving-correction --expect-fail
