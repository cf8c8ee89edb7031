# frozen layout cases
# Each case is a copy of the A0 lane's DEF, with one SRAM moved right by a site or one supply strap cut in its middle.
# The frozen layout check must fail on each and print the change, and it must pass on the unchanged copy.
FROZEN_LAYOUT_CASE_START ?= build/lane/7_final.def
FROZEN_LAYOUT_CASE_DIR ?= build/cases/frozen_layout
FROZEN_LAYOUT_CASES = unchanged sram_moved strap_cut
frozen_layout_case_targets = $(addprefix frozen-layout-case-,$(FROZEN_LAYOUT_CASES))

# A crash or an unreadable input ends the check with no FAIL line of its own, and fails the case.
$(frozen_layout_case_targets): frozen-layout-case-%:
	@folder=$(FROZEN_LAYOUT_CASE_DIR)/$*; rm -rf $$folder; mkdir -p $$folder; \
	  python3 -B tests/cases/frozen_layout.py --case $* --input $(FROZEN_LAYOUT_CASE_START) \
	    --output $$folder/7_final.def --expect $$folder/expected.txt > $$folder/case.log 2>&1 \
	    || { echo "frozen_layout case $*: FAIL, $$(tail -n 1 $$folder/case.log)"; exit 1; }; \
	  CHECK_START=$(FROZEN_LAYOUT_CASE_START) CHECK_LAYOUT=$$folder/7_final.def CHECK_THREADS=$(CHECK_THREADS) \
	    $(CHECKS_OPENROAD) checks/frozen_layout.tcl > $$folder/frozen_layout.log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $$folder/frozen_layout.log); expected=$$(head -n 1 $$folder/expected.txt); \
	  pattern=$$(sed -n 2p $$folder/expected.txt); \
	  if [ $$expected = pass ] && [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^frozen_layout .*: pass, '; then \
	    echo "frozen_layout case $*: pass, $$verdict"; \
	  elif [ $$expected = fail ] && [ $$status -eq 1 ] && echo "$$verdict" | grep -q '^frozen_layout .*: FAIL, ' \
	    && grep -E -q "$$pattern" $$folder/frozen_layout.log; then \
	    echo "frozen_layout case $*: pass, $$(grep -E -m 1 "$$pattern" $$folder/frozen_layout.log)"; \
	    echo "  $$verdict"; \
	  else \
	    echo "frozen_layout case $*: FAIL, the check ended with status $$status and '$$verdict'"; exit 1; \
	  fi

frozen-layout-cases: $(frozen_layout_case_targets)

.PHONY: frozen-layout-cases $(frozen_layout_case_targets)
