# ----------------------------------------------------------------------
# check.mk
# Floorplan and chain checks of the placed slice
# ----------------------------------------------------------------------

CHECK_PLACED ?= $(SLICE_WORK)/results/asap7/dcs_slice/ci/3_3_place_gp.odb
CHECK_RUN     = openroad -exit -no_init -no_splash

.PHONY: check-floorplan

# The check must pass on the placed slice and fail on a spoiled copy of
# it, with a failure for each spoiled target.
check-floorplan: $(CHECK_PLACED)
	mkdir -p build/ci
	CHECK_LEGALIZE=1 CHECK_DB=$< CHECK_CONFIG=flow/dcs_slice/config.mk \
	    $(CHECK_RUN) flow/check_floorplan.tcl
	CHECK_DB=$< BAD_DB=build/ci/floorplan_bad.odb $(CHECK_RUN) tests/cases/floorplan_bad.tcl
	! CHECK_DB=build/ci/floorplan_bad.odb CHECK_CONFIG=flow/dcs_slice/config.mk \
	    $(CHECK_RUN) flow/check_floorplan.tcl > build/ci/floorplan_bad.log 2>&1
	grep -q "pins facing east" build/ci/floorplan_bad.log
	grep -q "keep-out" build/ci/floorplan_bad.log
	grep -q "wrong edge: hbm_rd_valid" build/ci/floorplan_bad.log
	grep -q "not scan flip-flops" build/ci/floorplan_bad.log
	tclsh tests/cases/trunk_moved_slice.tcl

.PHONY: check-chains

# The same for the chains: eight balanced chains over every scan flop,
# and a spoiled copy with a cut chain and uneven lengths that must fail.
check-chains: $(CHECK_PLACED)
	mkdir -p build/ci
	CHECK_DB=$< $(CHECK_RUN) flow/check_chains.tcl
	CHECK_DB=$< CHECK_CHAINS=$(dir $<)scan_chains.txt BAD_DB=build/ci/chains_bad.odb \
	    $(CHECK_RUN) tests/cases/chains_bad.tcl
	! CHECK_DB=build/ci/chains_bad.odb $(CHECK_RUN) flow/check_chains.tcl > build/ci/chains_bad.log 2>&1
	grep -q "successors after" build/ci/chains_bad.log
	grep -q "in no chain" build/ci/chains_bad.log
	grep -q "more than 2%" build/ci/chains_bad.log
	grep -q "beside the chain" build/ci/chains_bad.log
