# four-state simulation
# $(1) is the log, $(2) the level and $(3) the sources. The cells run from their models without timing, and every
# register starts unknown.
four_state_simulation = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --top four_state_tb $(if $(filter engine,$(2)),+define+FOUR_STATE_ENGINE) $(3) > $(1) 2>&1

# scan shift simulation
# $(1) is the run's folder, which holds its sources and pattern, and $(2) the level. The cells run from models
# written from the kit's Liberty, without timing.
scan_shift_simulation = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top scan_shift_tb \
  $(if $(filter engine,$(2)),+define+SCAN_SHIFT_ENGINE) checks/scan_shift_tb.sv -f $(1)/sources.f \
  +pattern=$(1)/pattern.txt > $(1)/simulation.log 2>&1
