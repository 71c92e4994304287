BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/gro_pkg.sv $(filter-out rtl/gro_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/models/*.sv))
BENCH_TB := tb/gro_tb.sv $(filter-out tb/gro_tb.sv,$(sort $(wildcard tb/gro_tb_*.sv)))
BENCH_PERIOD := 0.888
# Sign-off's bench (designs/*.json) takes the first twelve. test=egress needs the monitors that
# tb/gro_tb_inside.sv binds inside the design, which sign-off's bench leaves out.
BENCH_RUNS := test=workload test=latency test=merge test=evict test=malformed test=buffers \
	test=axi test=bist test=apb_reset test=core_reset test=random,seed=1 test=random,seed=2 \
	test=egress

.PHONY: cases bench bench-build bench-cases bench-x bench-x-build bench-x-ones bench-x-random

cases:
	python3 model/gen_cases.py --out tests/cases

# the RTL's clock gates need a model of the kit's cell; sign-off builds its own from Liberty
$(BENCH_DIR)/kit_cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
		'  reg open_q;' '  always @(CLK or ENA or SE)' '    if (!CLK)' '      open_q = ENA | SE;' \
		'  assign GCLK = CLK & open_q;' 'endmodule' > $@

$(BENCH_DIR)/obj/Vgro_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/kit_cells.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module gro_tb \
		--Mdir $(BENCH_DIR)/obj -o Vgro_tb $(BENCH_RTL) $(BENCH_DIR)/kit_cells.sv $(BENCH_TB) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_DIR)/obj/Vgro_tb

# each run passes when its last line before the simulator's own report is BENCH PASS
# $(call bench_runs,binary,log folder,extra plusargs)
define bench_runs
	@mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
		log=$(2)/$$(echo $$run | tr '=,' '_-').log; \
		start=$$(date +%s.%N); \
		$(1) $$args +period_ns=$(BENCH_PERIOD) $(3) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-22s %s %6.2f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		[ $$verdict = PASS ] || grep 'ERROR\|BENCH FAIL\|%Error' $$log | head -8 | sed 's/^/    /'; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/obj/Vgro_tb
	$(call bench_runs,$(BENCH_DIR)/obj/Vgro_tb,$(BENCH_DIR))

# The same bench and runs, with every explicit X of the RTL and of the macro models given its value
# when the run starts (--x-assign unique): all ones, then random from seed 1. A macro's read port
# is unknown after a cycle without ce, and the design's outputs must not depend on what it holds.
# Variables that start without a reset keep Verilator's usual zero start (--x-initial fast).
$(BENCH_DIR)/xobj/Vgro_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_DIR)/kit_cells.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-assign unique --x-initial fast \
		--top-module gro_tb --Mdir $(BENCH_DIR)/xobj -o Vgro_tb $(BENCH_RTL) $(BENCH_DIR)/kit_cells.sv \
		$(BENCH_TB) > $(BENCH_DIR)/xbuild.log 2>&1 || (tail -40 $(BENCH_DIR)/xbuild.log; false)

bench-x-build: $(BENCH_DIR)/xobj/Vgro_tb

bench-x: bench-x-ones bench-x-random

bench-x-ones: $(BENCH_DIR)/xobj/Vgro_tb
	$(call bench_runs,$(BENCH_DIR)/xobj/Vgro_tb,$(BENCH_DIR)/x_ones,+verilator+rand+reset+1)

bench-x-random: $(BENCH_DIR)/xobj/Vgro_tb
	$(call bench_runs,$(BENCH_DIR)/xobj/Vgro_tb,$(BENCH_DIR)/x_random,+verilator+rand+reset+2 +verilator+seed+1)

# bad inputs for the bench's own checks, each of which must fail its run: BUF_BASE written during
# traffic, and two mutants of the egress bank picker (built under $(BUILD), about 6 minutes each)
bench-cases:
	bash tests/cases/bench/run.sh $(BUILD)
