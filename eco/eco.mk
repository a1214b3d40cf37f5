# ECO revision: the fail tolerance, as patches on a copy of the frozen RTL and testbench

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES = $(sort $(wildcard rtl/* tb/*))
ECO_JOBS := 3
ECO_TRACE := build/eco/trace
ECO_GIT_DIR = $(shell git rev-parse --absolute-git-dir)

.PHONY: eco-src eco-patches eco-bench eco-trace-compare eco-trace-compare-fails eco-signoff-function eco-estimate

eco-src: $(ECO_SRC)/patched

# The input list is rewritten only when a source or a patch changes in content
build/eco/src.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_SRC)/patched: build/eco/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Rewrites the patches from an edited copy: edit the files under build/eco/src, then run this
eco-patches:
	for tree in rtl tb; do \
	  { head -n 1 eco/$$tree.patch; diff -ruN $$tree $(ECO_SRC)/$$tree || test $$? = 1; } \
	    | sed -E -e '/^diff -ruN /d' -e 's#^--- '$$tree'/([^\t]*).*#--- a/'$$tree'/\1#' \
	             -e 's#^\+\+\+ $(ECO_SRC)/'$$tree'/([^\t]*).*#+++ b/'$$tree'/\1#' > eco/$$tree.patch.new; \
	  mv eco/$$tree.patch.new eco/$$tree.patch; \
	done

# The whole ECO bench on the patched RTL; every run must pass
eco-bench: eco-src
	WDB_DESIGN=designs/wdb_eco.json WDB_TB_BUILD=build/eco/tb $(ECO_SRC)/tb/run_bench.sh build
	WDB_DESIGN=designs/wdb_eco.json WDB_TB_BUILD=build/eco/tb $(ECO_SRC)/tb/run_bench.sh run | tee build/eco/bench.txt
	grep -h '^FIGURE' build/eco/tb/*.log
	! grep -v -e 'BENCH PASS' -e '^total' build/eco/bench.txt

# Port trace of the patched RTL against the trial RTL over the base's runs. The comparison
# runs in a tree that holds the patched bench, whose base runs keep the tolerance at 0 (the
# frozen bench writes bits 11:8 of CONTROL at random and checks that they read 0). The tree is
# written once for each make, and both comparisons read it.
.PHONY: eco-trace-tree
eco-trace-tree: eco-src
	rm -rf $(ECO_TRACE)/root && mkdir -p $(ECO_TRACE)/root/scripts $(ECO_TRACE)/root/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb designs $(ECO_TRACE)/root/
	cp scripts/trace_compare.py $(ECO_TRACE)/root/scripts/
	cp -r tests/trace tests/cases $(ECO_TRACE)/root/tests/

ECO_TRACE_COMPARE = GIT_DIR=$(ECO_GIT_DIR) TRACE_JOBS=$(ECO_JOBS) $(PYTHON) $(ECO_TRACE)/root/scripts/trace_compare.py \
  --cache $(TRACE_CACHE)

eco-trace-compare: eco-trace-tree
	$(ECO_TRACE_COMPARE) | tee $(ECO_TRACE)/compare.log

# The same comparison on a copy whose tolerance resets to 1: the trace must differ
eco-trace-compare-fails: eco-trace-tree
	rm -rf $(ECO_TRACE)/tolerance_one && mkdir -p $(ECO_TRACE)/tolerance_one
	cp -r $(ECO_SRC)/rtl designs $(ECO_TRACE)/tolerance_one/
	sed -i "s/tolerance <= 4'd0;/tolerance <= 4'd1;/" $(ECO_TRACE)/tolerance_one/rtl/wdb_register_file.sv
	grep -q "tolerance <= 4'd1;" $(ECO_TRACE)/tolerance_one/rtl/wdb_register_file.sv
	! $(ECO_TRACE_COMPARE) $(CURDIR)/$(ECO_TRACE)/tolerance_one > $(ECO_TRACE)/tolerance_one.log
	grep 'TRACE FAIL: port traces differ' $(ECO_TRACE)/tolerance_one.log

eco-signoff-function: eco-src
	signoff run signoff/wdb_eco.toml --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) --out build/signoff_eco_function

eco-estimate: eco-src
	eco/estimate.sh rtl $(ECO_SRC)/rtl build/eco/estimate | tee build/eco/estimate.txt
