# Bench runs of release 2.0

RECT_PROBES = $(RECT_SRC)/tb/ela_tb_probes.sv

.PHONY: rect-bench rect-bench-base

# Run the 1.5 bench with its DR-27 and DR-28 probes on the 2.0 RTL, at the grade's period and at 740.7 ps
rect-bench: rect-source
	$(call dr25_entries,$(RECT_DESIGN),$(RECT_DIR)/bench,$(RECT_SRC),$(RECT_RTL),$(RECT_PROBES))

rect-bench-base: rect-source
	$(call dr25_entries,$(RECT_DESIGN_BASE),$(RECT_DIR)/bench_base,$(RECT_SRC),$(RECT_RTL),$(RECT_PROBES))
