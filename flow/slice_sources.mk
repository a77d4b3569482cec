# slice sources
# Lane, arithmetic and rounding files follow their prefixes, so new lane
# modules need no edit here.
SLICE_SOURCES = $(addprefix $(CURDIR)/rtl/, \
  vfu_slice.sv \
  vfu_slice_ctrl.sv \
  vfu_bank.sv \
  vfu_sram_256x128.sv \
  vfu_clock_gate.sv \
  vfu_collector.sv \
  vfu_lane.sv \
  vfu_rng.sv) \
  $(sort $(wildcard $(CURDIR)/rtl/vfu_fma_*.sv $(CURDIR)/rtl/vfu_sr_*.sv))
