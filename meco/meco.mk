# Metal-only revision: the sticky drop flag, as patches on a copy of the frozen RTL and testbench

MECO_SRC := build/meco/src
MECO_PATCHES := meco/rtl.patch meco/tb.patch
MECO_SOURCES = $(sort $(wildcard rtl/* tb/*))
MECO_JOBS := 3
MECO_TRACE := build/meco/trace
MECO_GIT_DIR = $(shell git rev-parse --absolute-git-dir)

.PHONY: meco-src meco-patches meco-bench meco-trace-compare meco-trace-compare-fails meco-signoff-function

meco-src: $(MECO_SRC)/patched

# The input list is rewritten only when a source or a patch changes in content
build/meco/src.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(MECO_SOURCES) $(MECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(MECO_SRC)/patched: build/meco/src.inputs
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(MECO_SRC) < $$patch || exit 1; done
	touch $@

# Rewrites the patches from an edited copy: edit the files under build/meco/src, then run this
meco-patches:
	for tree in rtl tb; do \
	  { head -n 1 meco/$$tree.patch; diff -ruN $$tree $(MECO_SRC)/$$tree || test $$? = 1; } \
	    | sed -E -e '/^diff -ruN /d' -e 's#^--- '$$tree'/([^\t]*).*#--- a/'$$tree'/\1#' \
	             -e 's#^\+\+\+ $(MECO_SRC)/'$$tree'/([^\t]*).*#+++ b/'$$tree'/\1#' > meco/$$tree.patch.new; \
	  mv meco/$$tree.patch.new meco/$$tree.patch; \
	done

# The whole bench on the patched RTL; every run must pass
meco-bench: meco-src
	rm -f build/meco/tb/*.log
	WDB_DESIGN=designs/wdb_meco.json WDB_TB_BUILD=build/meco/tb $(MECO_SRC)/tb/run_bench.sh build
	WDB_DESIGN=designs/wdb_meco.json WDB_TB_BUILD=build/meco/tb $(MECO_SRC)/tb/run_bench.sh run | tee build/meco/bench.txt
	grep -e '^FIGURE' -e 'drop flag' -e 'drop from placement' build/meco/tb/*.log
	! grep -v -e 'BENCH PASS' -e '^total' build/meco/bench.txt

# Port trace of the patched RTL against the base RTL as committed, over the base's runs, with
# bit 11 of reg_rdata left out where it answers a read of STATUS. The comparison runs in a tree
# that holds the patched bench, and its trial_commit names HEAD, so that trace_compare.py takes
# the base RTL in place of the trial RTL. Both sides run the patched bench, so the base RTL
# fails its drop flag checks there, which the comparison does not read. The tree is written once
# for each make, and both comparisons read it.
.PHONY: meco-trace-tree
meco-trace-tree: meco-src
	rm -rf $(MECO_TRACE)/root && mkdir -p $(MECO_TRACE)/root/scripts $(MECO_TRACE)/root/tests
	cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb designs $(MECO_TRACE)/root/
	cp scripts/trace_compare.py $(MECO_TRACE)/root/scripts/
	cp -r tests/trace tests/cases $(MECO_TRACE)/root/tests/
	echo "HEAD  base RTL of the checkout, written by meco/meco.mk" > $(MECO_TRACE)/root/tests/trace/trial_commit

MECO_TRACE_COMPARE = GIT_DIR=$(MECO_GIT_DIR) TRACE_JOBS=$(MECO_JOBS) $(PYTHON) $(MECO_TRACE)/root/scripts/trace_compare.py \
  --ignore-status-bit 11 --cache $(TRACE_CACHE)

meco-trace-compare: meco-trace-tree
	$(MECO_TRACE_COMPARE) | tee $(MECO_TRACE)/compare.log

# The same comparison on a copy whose drop flag reads in bit 12: the trace must differ
meco-trace-compare-fails: meco-trace-tree
	rm -rf $(MECO_TRACE)/flag_bit_12 && mkdir -p $(MECO_TRACE)/flag_bit_12
	cp -r $(MECO_SRC)/rtl designs $(MECO_TRACE)/flag_bit_12/
	sed -i "s/{20'b0, drop_flag, tag_valid,/{19'b0, drop_flag, 1'b0, tag_valid,/" $(MECO_TRACE)/flag_bit_12/rtl/wdb_register_file.sv
	grep -q "{19'b0, drop_flag, 1'b0, tag_valid," $(MECO_TRACE)/flag_bit_12/rtl/wdb_register_file.sv
	! $(MECO_TRACE_COMPARE) $(CURDIR)/$(MECO_TRACE)/flag_bit_12 > $(MECO_TRACE)/flag_bit_12.log
	grep 'TRACE FAIL: port traces differ' $(MECO_TRACE)/flag_bit_12.log

meco-signoff-function: meco-src
	signoff run signoff/wdb_meco.toml --only lock,design,bench,coverage,mutants -j $(MECO_JOBS) --out build/signoff_meco_function
