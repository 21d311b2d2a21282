# ------------------------------------------------------------------
# release_compare.mk
# Released layout against release 1.3.1
# ------------------------------------------------------------------

# The Makefile of release 1.4 (commit d25a366) includes this file, and its
# layout equals release 1.3.1's. From release 1.4.1 on the RTL and the
# constraints differ, so the Makefile no longer includes it.

# ------------------------------------------------------------------
# Views and checksums
# ------------------------------------------------------------------

# The released layout builds in build/flow whatever LAYOUT selects, so its
# views are named here and not through FLOW_DIR. They are no make
# prerequisites, so that no layout rule rebuilds them on the way.
RELEASE_COMPARE_DIR := build/release_compare
RELEASE_SUMS        := runs/release_1_3_1.sha256
RELEASE_VIEWS       := build/flow/final.def build/flow/final.v build/flow/results/9_eco.spef
RELEASE_GDS         := build/flow/final.gds

# The committed checksums are written once, from the build folder of run
# R37 (RELEASE_BUILD, the folder that was build/ in its clean clone).
.PHONY: release-checksums
release-checksums: scripts/layout_checksums.py
	@[ -n "$(RELEASE_BUILD)" ] || { echo "release-checksums: give RELEASE_BUILD, the build folder of run R37"; exit 1; }
	python3 scripts/layout_checksums.py write --build $(RELEASE_BUILD) --out $(RELEASE_SUMS) \
	  --title "SHA-256 of release 1.3.1's final DEF, netlist and SPEF" \
	  --origin "run R37's build of commit 3776180 (clean clone, make signoff)" \
	  --source "release 1.3.1 (commit 3776180, run R37)" $(RELEASE_VIEWS)

.PHONY: release-compare
release-compare: $(RELEASE_SUMS) scripts/layout_checksums.py
	@mkdir -p $(RELEASE_COMPARE_DIR)
	@python3 scripts/layout_checksums.py check --sums $(RELEASE_SUMS) $(RELEASE_VIEWS) \
	  > $(RELEASE_COMPARE_DIR)/checksums.txt 2>&1; status=$$?; \
	cat $(RELEASE_COMPARE_DIR)/checksums.txt; exit $$status

# ------------------------------------------------------------------
# Release 1.3.1's GDS
# ------------------------------------------------------------------

# Release 1.3.1's layout is built again from its own commit, in a copy of
# the sources under build/reference, by that commit's own rules, as
# lef-reference builds release 1.2.1's abstract. Its layout tool ran on 8
# threads, fixed in that commit's tools/layout.mk, and the copy keeps them
# and synthesis at 8 as run R37 did; it runs at low priority. The sub-make
# is cut off from this make's flags and from the variables that the
# Makefile exports. Before its GDS is taken, its DEF, netlist and SPEF must
# equal the committed checksums. The build took 12 minutes at low
# priority beside other runs.
RELEASE_COMMIT        := 3776180
RELEASE_REFERENCE_DIR := build/reference/release_1_3_1
RELEASE_REFERENCE_SRC := $(RELEASE_REFERENCE_DIR)/src
RELEASE_REFERENCE_GDS := $(RELEASE_REFERENCE_DIR)/pallene_rvs.gds
RELEASE_REFERENCE_DEF := $(RELEASE_REFERENCE_SRC)/build/flow/final.def
RELEASE_REFERENCE_LOG := $(RELEASE_REFERENCE_DIR)/build.log
RELEASE_EXPORTS       := SDC_GRADE LAYOUT MACRO_ARRANGEMENT PLATFORM_DIR THREADS FLOW_RESULTS FLOW_REPORTS NETLIST \
                         FLOW_SDC FLOW_SDC_SHIFT SYNC_INSTANCES PLACED_DEF FINAL_DEF FINAL_NETLIST LAYOUT_HOLD_OPTIONS
RELEASE_REFERENCE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(addprefix -u ,$(RELEASE_EXPORTS)) \
                         nice -n 10 \
                         $(MAKE) --no-print-directory -C $(RELEASE_REFERENCE_SRC) THREADS=8 SYNTH_THREADS=8

$(RELEASE_REFERENCE_GDS): | $(RELEASE_SUMS) scripts/layout_checksums.py
	@git rev-parse --quiet --verify '$(RELEASE_COMMIT)^{commit}' > /dev/null \
	  || { echo "release-reference: commit $(RELEASE_COMMIT) is not in this repository"; exit 1; }
	@rm -rf $(RELEASE_REFERENCE_SRC)
	@mkdir -p $(RELEASE_REFERENCE_SRC)
	git archive --output $(RELEASE_REFERENCE_DIR)/src.tar $(RELEASE_COMMIT)
	tar -x -f $(RELEASE_REFERENCE_DIR)/src.tar -C $(RELEASE_REFERENCE_SRC)
	@echo "release-reference: layout of $(RELEASE_COMMIT) on 8 threads, log in $(RELEASE_REFERENCE_LOG)"
	@start=$$(date +%s); \
	$(RELEASE_REFERENCE_MAKE) gds > $(RELEASE_REFERENCE_LOG) 2>&1 \
	  || { tail -n 25 $(RELEASE_REFERENCE_LOG); echo "release-reference: the build of $(RELEASE_COMMIT) failed"; exit 1; }; \
	echo "release-reference: built in $$(( $$(date +%s) - start )) s"
	@python3 scripts/layout_checksums.py check --sums $(RELEASE_SUMS) --build $(RELEASE_REFERENCE_SRC)/build \
	  $(RELEASE_VIEWS) > $(RELEASE_REFERENCE_DIR)/checksums.txt 2>&1; status=$$?; \
	cat $(RELEASE_REFERENCE_DIR)/checksums.txt; \
	[ $$status -eq 0 ] || { echo "release-reference: the build of $(RELEASE_COMMIT) is not release 1.3.1's layout"; exit 1; }
	cp $(RELEASE_REFERENCE_SRC)/build/flow/final.gds $@

$(RELEASE_REFERENCE_DEF): | $(RELEASE_REFERENCE_GDS) ;

.PHONY: release-reference
release-reference: $(RELEASE_REFERENCE_GDS)

# ------------------------------------------------------------------
# GDS XOR
# ------------------------------------------------------------------

# Every layer, flat, at tolerance 0, on four threads; texts are compared
# as lists. A run takes 3 to 4 minutes and 1.3 GB. Another pair of
# files may be named with RELEASE_XOR_REFERENCE and RELEASE_XOR_CANDIDATE.
RELEASE_XOR_REFERENCE ?= $(RELEASE_REFERENCE_GDS)
RELEASE_XOR_CANDIDATE ?= $(RELEASE_GDS)
RELEASE_XOR            = $(PYTHON_EXE) scripts/gds_xor.py --top pallene_rvs --threads 4

.PHONY: release-xor
release-xor: $(RELEASE_XOR_REFERENCE) scripts/gds_xor.py
	@mkdir -p $(RELEASE_COMPARE_DIR)
	@echo "release-xor: $(RELEASE_XOR_CANDIDATE) against $(RELEASE_XOR_REFERENCE)"
	@$(RELEASE_XOR) --reference $(RELEASE_XOR_REFERENCE) --candidate $(RELEASE_XOR_CANDIDATE) \
	  > $(RELEASE_COMPARE_DIR)/xor.txt 2>&1; status=$$?; \
	cat $(RELEASE_COMPARE_DIR)/xor.txt; exit $$status

# ------------------------------------------------------------------
# Planted cases
# ------------------------------------------------------------------

# The release's DEF with one logic cell a site over must fail the checksum
# comparison and be named, after the same DEF unmoved has passed it.
RELEASE_CASE_DIR := $(RELEASE_COMPARE_DIR)/cases
RELEASE_CASE_DEF ?= $(RELEASE_REFERENCE_DEF)
RELEASE_CASE_LOG := $(RELEASE_CASE_DIR)/moved_instance.log

.PHONY: release-compare-case
release-compare-case: $(RELEASE_CASE_DEF) $(RELEASE_SUMS) scripts/layout_checksums.py tests/cases/release_moved_instance.py
	@mkdir -p $(RELEASE_CASE_DIR)
	@python3 scripts/layout_checksums.py check --sums $(RELEASE_SUMS) --substitute build/flow/final.def=$(RELEASE_CASE_DEF) \
	  build/flow/final.def > $(RELEASE_CASE_DIR)/unmoved.log 2>&1 \
	  || { cat $(RELEASE_CASE_DIR)/unmoved.log; echo "release-compare-case: $(RELEASE_CASE_DEF) is not the release's DEF"; exit 1; }
	python3 tests/cases/release_moved_instance.py $(RELEASE_CASE_DEF) $(RELEASE_CASE_DIR)/moved_instance.def
	@cmp -s $(RELEASE_CASE_DEF) $(RELEASE_CASE_DIR)/moved_instance.def \
	  && { echo "release-compare-case: the moved instance changed nothing"; exit 1; } || true
	@if python3 scripts/layout_checksums.py check --sums $(RELEASE_SUMS) \
	     --substitute build/flow/final.def=$(RELEASE_CASE_DIR)/moved_instance.def build/flow/final.def \
	     > $(RELEASE_CASE_LOG) 2>&1; then \
	  cat $(RELEASE_CASE_LOG); echo "release-compare-case: the moved instance passed"; exit 1; \
	fi
	@grep -q "^FAIL release checksums" $(RELEASE_CASE_LOG) \
	  && grep -q "^build/flow/final.def (.*): DIFFERS" $(RELEASE_CASE_LOG) \
	  || { cat $(RELEASE_CASE_LOG); echo "release-compare-case: the moved instance failed without naming final.def"; exit 1; }
	@echo "release-compare-case: the moved instance fails as it should:"
	@cat $(RELEASE_CASE_LOG)

# The reference GDS with one M2 wire moved by a database unit must fail
# the XOR on M2 (20/0) alone.
RELEASE_XOR_CASE_LOG := $(RELEASE_CASE_DIR)/moved_shape.log

.PHONY: release-xor-case
release-xor-case: $(RELEASE_XOR_REFERENCE) scripts/gds_xor.py tests/cases/release_moved_shape.py
	@mkdir -p $(RELEASE_CASE_DIR)
	$(PYTHON_EXE) tests/cases/release_moved_shape.py $(RELEASE_XOR_REFERENCE) $(RELEASE_CASE_DIR)/moved_shape.gds
	@if $(RELEASE_XOR) --reference $(RELEASE_XOR_REFERENCE) --candidate $(RELEASE_CASE_DIR)/moved_shape.gds \
	     > $(RELEASE_XOR_CASE_LOG) 2>&1; then \
	  cat $(RELEASE_XOR_CASE_LOG); echo "release-xor-case: the moved shape passed"; exit 1; \
	fi
	@grep -q "^FAIL gds xor" $(RELEASE_XOR_CASE_LOG) && grep -q "^layer 20/0: " $(RELEASE_XOR_CASE_LOG) \
	  && [ "$$(grep -c '^layer ' $(RELEASE_XOR_CASE_LOG))" = 1 ] \
	  || { cat $(RELEASE_XOR_CASE_LOG); echo "release-xor-case: the moved shape failed other than on M2 alone"; exit 1; }
	@echo "release-xor-case: the moved shape fails as it should:"
	@cat $(RELEASE_XOR_CASE_LOG)
