# the redirect loop and the way-valid join at one stage, in a laypnr session
# of the ORFS flow with the slow corner alone

# $(1) stage: 3_place with estimated wires and ideal clocks, 6_final with
# its extraction and the built tree
define run_loop_join
	LOOP_STAGE=$(1) $(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/report_loop_join.tcl) RUN_LOG_NAME_STEM=$(1)_loop_join
endef
