# ----------------------------------------------------------------------------
# reports.mk  Congestion, clock tree and worst path reports
# ----------------------------------------------------------------------------

.PHONY: congestion clock-tree worst-paths place-modes

REPORTS         := $(LEVEL_CHECKS)/reports
REPORT_THREADS  := 4
REPORT_ENV       = FPF_LEVEL=$(FLOW_LEVEL) FPF_BUILD=$(LEVEL_BUILD) FPF_THREADS=$(REPORT_THREADS)

# ---------------------------------------------------------------- congestion
# Global routing is taken again on the final database in a session of its
# own, which writes nothing back.
CONGESTION      := $(REPORTS)/congestion

CONGESTION_MAP  := $(LEVEL_PICTURES)/$(LEVEL)_congestion.png

congestion: $(CONGESTION_MAP)

$(CONGESTION_MAP): $(LEVEL_BUILD)/6_final.odb flow/congestion.tcl scripts/congestion_map.py
	@mkdir -p $(CONGESTION) $(@D)
	$(REPORT_ENV) FPF_CONGESTION_DIR=$(CONGESTION) $(PNR) $(PNR_FLAGS) flow/congestion.tcl \
	    > $(CONGESTION)/congestion.log 2>&1 || { tail -3 $(CONGESTION)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(CONGESTION) --png $@ --summary $(REPORTS)/congestion.txt --top $(LEVEL)

# ---------------------------------------------------------------- clock tree
# Each corner is read in a session of its own.  A corner whose session
# fails leaves no folder, and the check then fails on it.
CLOCK_TREE      := $(REPORTS)/clock_tree
CLOCK_CORNERS   := slow fast

# The speed grade's lead is judged also with the derates on both insertion
# delays.  The released layouts keep the bar they were signed off with.
CLOCK_TREE_FLAGS := $(if $(IS_F16),--derated)

clock-tree: $(LEVEL_BUILD)/6_final.odb flow/clock_tree.tcl flow/annotation.tcl scripts/check_clock_tree.py
	@mkdir -p $(CLOCK_TREE)
	@for corner in $(CLOCK_CORNERS); do \
	    rm -rf $(CLOCK_TREE)/$$corner; \
	    $(REPORT_ENV) FPF_CORNER=$$corner FPF_CLOCK_DIR=$(CLOCK_TREE) $(PNR) $(PNR_FLAGS) flow/clock_tree.tcl \
	        > $(CLOCK_TREE)/$$corner.log 2>&1 || { tail -2 $(CLOCK_TREE)/$$corner.log; rm -rf $(CLOCK_TREE)/$$corner; }; \
	done
	python3 scripts/check_clock_tree.py $(CLOCK_TREE) --corners $(CLOCK_CORNERS) \
	    --constraints constraints/fpf_clocks.sdc --signoff-timing $(SIGNOFF_OUT)/timing $(CLOCK_TREE_FLAGS) \
	    --report $(REPORTS)/clock_tree.txt

# ---------------------------------------------------------------- worst paths
# Setup at the slow corner and hold at the fast one, one session for each
# mode and corner, compared with the level's last whole sign-off run.
WORST_PATHS     := $(REPORTS)/worst_paths

worst-paths: $(LEVEL_BUILD)/6_final.odb flow/worst_paths.tcl flow/annotation.tcl scripts/worst_paths.py
	@mkdir -p $(WORST_PATHS)
	@for corner in slow fast; do \
	    for mode in $(MODES); do \
	        rm -f $(WORST_PATHS)/$${mode}_$$corner.json; \
	        $(REPORT_ENV) FPF_CORNER=$$corner FPF_MODE=$$mode FPF_PATHS_DIR=$(WORST_PATHS) $(PNR) $(PNR_FLAGS) \
	            flow/worst_paths.tcl > $(WORST_PATHS)/$${mode}_$$corner.log 2>&1 \
	            || { tail -2 $(WORST_PATHS)/$${mode}_$$corner.log; rm -f $(WORST_PATHS)/$${mode}_$$corner.json; }; \
	    done; \
	done
	python3 scripts/worst_paths.py $(WORST_PATHS) $(if $(SIGNOFF_REPORT),--signoff $(SIGNOFF_REPORT)) \
	    --report $(REPORTS)/worst_paths.txt

# ---------------------------------------------------------------- placed timing
# Setup of every mode at the slow corner on the legalized placement, one
# session a mode.  A mode whose session fails leaves no summary.
PLACE_MODES     := $(REPORTS)/place_modes

place-modes: $(LEVEL_BUILD)/3_3_place_detail.odb flow/place_modes.tcl
	@mkdir -p $(PLACE_MODES)
	@for mode in $(MODES); do \
	    rm -f $(PLACE_MODES)/place_$$mode.txt; \
	    $(REPORT_ENV) FPF_MODE=$$mode FPF_PATHS_DIR=$(PLACE_MODES) $(PNR) $(PNR_FLAGS) flow/place_modes.tcl \
	        > $(PLACE_MODES)/place_$$mode.log 2>&1 || { tail -2 $(PLACE_MODES)/place_$$mode.log; exit 1; }; \
	    cat $(PLACE_MODES)/place_$$mode.txt; \
	done
