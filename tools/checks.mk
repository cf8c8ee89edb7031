# four-state simulation
# $(1) is the log, $(2) the level and $(3) the sources. The cells run from their models without timing, and every
# register starts unknown.
four_state_simulation = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify \
  --top four_state_tb $(if $(filter engine,$(2)),+define+FOUR_STATE_ENGINE) $(3) > $(1) 2>&1
