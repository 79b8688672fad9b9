# Slice bench at another coalescer depth, run outside CI

# The bench builds as sign-off builds it, on a copy of the RTL whose package sets COALESCE_DEPTH to DEPTH.
# The slice's parameter and the top's HIGH_WATER limit both take the package value.
# DEPTH_CASES picks the runs of designs/l2p_slice.json that name any of its cases; empty means all.
DEPTH ?= 48
DEPTH_CASES ?=
DEPTH_DIR = $(BUILD)/bench-depth/$(DEPTH)

bench-depth:
	rm -rf $(DEPTH_DIR)
	mkdir -p $(DEPTH_DIR)
	cp -r rtl $(DEPTH_DIR)/rtl
	sed -i -E 's/^(  localparam int COALESCE_DEPTH = )[0-9]+;$$/\1$(DEPTH);/' $(DEPTH_DIR)/rtl/common/l2p_pkg.sv
	grep -q '^  localparam int COALESCE_DEPTH = $(DEPTH);$$' $(DEPTH_DIR)/rtl/common/l2p_pkg.sv
	python3 -c "import json; d = json.load(open('designs/l2p_slice.json')); \
	  print('\n'.join(['$(DEPTH_DIR)/' + f if f.startswith('rtl/') else f for f in d['files'] + d['bench']['files']]))" \
	  > $(DEPTH_DIR)/sources.txt
	python3 -c "import json; \
	  runs = json.load(open('designs/l2p_slice.json'))['bench']['plusargs']; \
	  wanted = '$(DEPTH_CASES)'.split(); \
	  print('\n'.join(r for r in runs if not wanted or set(wanted) & set(r.split()[0][6:].split(','))))" \
	  > $(DEPTH_DIR)/runs.txt
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module mehsana_l2p_tb -o bench \
	  --Mdir $(DEPTH_DIR)/obj -Itb views/clk_pll_model.sv views/fakeram_256x64_model.sv \
	  views/sim/ICGx1_ASAP7_75t_R.sv $$(cat $(DEPTH_DIR)/sources.txt) > $(DEPTH_DIR)/build.log 2>&1

# The testbench's initial block becomes one function of about 40 MB, which takes over 20 minutes to
# compile at -O1, so that file is moved to the unoptimized classes
	sed -i -e '/^  Vbench___024root__0 \\$$/d' -e 's/^VM_CLASSES_SLOW += \\$$/&\n  Vbench___024root__0 \\/' \
	  $(DEPTH_DIR)/obj/Vbench_classes.mk
	$(MAKE) -s -C $(DEPTH_DIR)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(DEPTH_DIR)/build.log 2>&1

# Each run gets the slice clock's period last, as sign-off adds it. A run passes when it exits cleanly,
# ends with BENCH PASS and prints no BENCH FAIL or failed assertion.
	@failed=0; \
	while read -r run; do \
	  log=$(DEPTH_DIR)/run.$$(echo $$run | sed 's/^+//; s/ +/,/g').log; \
	  start=$$(date +%s%N); \
	  $(DEPTH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=1 > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  echo "depth $(DEPTH)  $$verdict  $$((tenths / 10)).$$((tenths % 10)) s  $$run"; \
	  grep -E '^FIGURE |BENCH FAIL|%Error' $$log | head -n 8 | sed 's/^/    /'; \
	done < $(DEPTH_DIR)/runs.txt; \
	exit $$failed

.PHONY: bench-depth
