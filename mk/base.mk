# ============================================================================
# base.mk
# Released layout rebuilt as the base of metal changes
# ============================================================================

# A metal-only change starts from the routed database of the last release
# laid out from the RTL, built again from the release commit's own files,
# never from a layout of the current RTL: release 5.2 at every level.
# Release 2.2 was made on release 2.1 (c799091). The release's build folder
# lies inside its extracted tree until the sums pass.
BASE_COMMIT      ?= e680d96
BASE_DIR    ?= $(BUILD)/base
BASE_SOURCE  = $(BASE_DIR)/src
BASE_SUMS   ?= flow/base.sha256
BASE_LABEL  ?= base
BASE_FILES   = $(BASE_DIR)/final.def $(BASE_DIR)/final.gds
BASE_KEPT    = $(BASE_DIR)/final.odb $(BASE_FILES) $(BASE_DIR)/final.sdc
BASE_STAMP   = $(BASE_DIR)/inputs.sha256
BASE_MAKE   := $(MAKE)

# The release's own build folder of the level, as its Makefile sets it, and
# the constraints that its flow wrote with the routed database
BASE_LEVEL_BUILD = $(if $(filter dbf,$(LEVEL)),build,build/$(LEVEL))
BASE_LAYOUT  = $(BASE_SOURCE)/$(BASE_LEVEL_BUILD)/flow/final
BASE_FLOW_SDC = $(BASE_SOURCE)/$(BASE_LEVEL_BUILD)/flow/results/ihp-sg13g2/dbf/base/6_1_fill.sdc

.PHONY: base base-build base-source base-check base-check-fault frame frame-check

# The release's make gets neither MAKEFLAGS nor the variables given on this
# command line, because make hands both on to the commands it runs and BUILD
# would then move the release's build out of its tree. BASE_MAKE keeps make
# -n from running it.
BASE_UNSET = MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES \
             $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

# The stamp holds the commit's tree, the level and the sums of the kept files
BASE_STAMP_TEXT = { echo "$$(git rev-parse -q --verify "$(BASE_COMMIT)^{tree}") $(LEVEL)"; sha256sum $(BASE_KEPT); }

base:
	@if $(BASE_STAMP_TEXT) 2> /dev/null | cmp -s - $(BASE_STAMP); then \
	  echo "$(BASE_LABEL): release $(BASE_COMMIT), LEVEL = $(LEVEL), unchanged since $(BASE_STAMP)"; \
	else \
	  rm -f $(BASE_STAMP); $(BASE_MAKE) --no-print-directory base-build || exit 1; \
	fi
	$(PYTHON) scripts/base_checksum.py check --level $(LEVEL) --expect $(BASE_SUMS) $(BASE_FILES)

# Only the routed database, DEF, GDS, constraints and logs stay in BASE_DIR.
# The release's tree and its build are removed once the sums pass, because
# the sign-off copies the whole build for each of its faults.
base-build: base-source
	@start=$$(date +%s); \
	env $(addprefix -u ,$(BASE_UNSET)) \
	  $(BASE_MAKE) --no-print-directory -C $(BASE_SOURCE) final LEVEL=$(LEVEL) LAYOUT_THREADS=4 \
	  > $(BASE_DIR)/final.log 2>&1; status=$$?; \
	echo "$(BASE_LABEL): release $(BASE_COMMIT), LEVEL = $(LEVEL), $$(($$(date +%s) - start)) s, exit $$status, log in $(BASE_DIR)/final.log"; \
	test $$status -eq 0 || { tail -n 20 $(BASE_DIR)/final.log; exit $$status; }
	@for suffix in odb def gds; do \
	  cmp -s $(BASE_LAYOUT).$$suffix $(BASE_DIR)/final.$$suffix \
	    || cp $(BASE_LAYOUT).$$suffix $(BASE_DIR)/final.$$suffix || exit 1; \
	done
	@cmp -s $(BASE_FLOW_SDC) $(BASE_DIR)/final.sdc || cp $(BASE_FLOW_SDC) $(BASE_DIR)/final.sdc
	$(PYTHON) scripts/base_checksum.py check --level $(LEVEL) --expect $(BASE_SUMS) $(BASE_FILES)
	@$(BASE_STAMP_TEXT) > $(BASE_STAMP)
	@rm -rf $(BASE_SOURCE) $(BASE_DIR)/src.changes
	@echo "$(BASE_LABEL): kept $(notdir $(BASE_KEPT)) in $(BASE_DIR), removed $(BASE_SOURCE)"

# The commit is extracted afresh on every build, and only files whose content
# differs are written into the tree, so that after a failed build the
# release's content stamps decide what is built again
base-source:
	@git rev-parse -q --verify "$(BASE_COMMIT)^{commit}" > /dev/null \
	  || { echo "$(BASE_LABEL): commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(BASE_DIR)/src.new && mkdir -p $(BASE_DIR)/src.new
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src.new \
	  || { echo "$(BASE_LABEL): cannot extract $(BASE_COMMIT)"; exit 1; }
	@mkdir -p $(BASE_SOURCE)
	@rsync -rlpc --delete --exclude=/build --out-format='%n' $(BASE_DIR)/src.new/ $(BASE_SOURCE)/ > $(BASE_DIR)/src.changes
	@echo "$(BASE_LABEL): $(BASE_SOURCE) at $(BASE_COMMIT), $$(grep -cv '/$$' $(BASE_DIR)/src.changes) files changed"
	@rm -rf $(BASE_DIR)/src.new

base-check:
	$(PYTHON) scripts/base_checksum.py check --level $(LEVEL) --expect $(BASE_SUMS) $(BASE_FILES)

# ============================================================================
# Frame
# ============================================================================

# Every layout built again from the RTL keeps the outline, pins and pin order
# of the frame: the routed layout of release 4.0 (6c6f3f8) at dbf and dbf2,
# which releases 5.0 to 5.2 kept. The frame is rebuilt by the base's recipe
# into a folder of its own and checked against sums of its own. It is not
# the base, because until a change is made the layout of this tree is the
# base's, and a frame compared with the layout itself holds nothing.
FRAME_COMMIT ?= 6c6f3f8
FRAME_DIR    ?= $(BUILD)/frame
FRAME_SUMS   ?= flow/frame.sha256
FRAME_VARS    = BASE_COMMIT=$(FRAME_COMMIT) BASE_DIR=$(FRAME_DIR) BASE_SUMS=$(FRAME_SUMS) BASE_LABEL=frame

frame:
	@$(BASE_MAKE) --no-print-directory base $(FRAME_VARS)

frame-check:
	@$(BASE_MAKE) --no-print-directory base-check $(FRAME_VARS)

# ============================================================================
# Fault
# ============================================================================

# A copy of the base with one cell moved by a site must fail the check with
# the mismatch of its DEF
BASE_FAULT_DIR = $(BASE_DIR)/fault

base-check-fault:
	@rm -rf $(BASE_FAULT_DIR) && mkdir -p $(BASE_FAULT_DIR)
	@cp $(BASE_FILES) $(BASE_FAULT_DIR)/
	@$(PYTHON) tests/faults/move_base_cell.py $(BASE_FAULT_DIR)/final.def
	@$(PYTHON) scripts/base_checksum.py check --level $(LEVEL) --expect $(BASE_SUMS) \
	  $(BASE_FAULT_DIR)/final.def $(BASE_FAULT_DIR)/final.gds > $(BASE_FAULT_DIR)/check.log; status=$$?; \
	cat $(BASE_FAULT_DIR)/check.log; \
	if [ $$status -eq 0 ]; then echo "base-check-fault: FAIL, the moved cell passed"; exit 1; fi; \
	grep -q "FAIL $(LEVEL) final.def .*: expected" $(BASE_FAULT_DIR)/check.log \
	  || { echo "base-check-fault: FAIL, exit $$status without the DEF mismatch"; exit 1; }; \
	echo "base-check-fault: PASS, the moved cell fails the check"
