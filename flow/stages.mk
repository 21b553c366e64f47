# FLOW STAGES OF A LEVEL
# $(eval $(call flow_stages,L)) writes the stage rules of level L from its
# variables L_RESULTS, L_ECO and L_FINAL (folders), L_NETLIST, L_SDC and
# L_SETTINGS (inputs), L_FLOW and L_ECO_FLOW (the flow call in the level's
# variant and in its ECO variant) and L_SCAN_RECORD (copied beside the final
# layout where set). Each stage runs again only when its input database
# changes, or the content of its own scripts and settings.

define flow_stages
$$($(1)_RESULTS)/1_2_yosys.v: $$(call content,$$($(1)_NETLIST))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $$(call content,$$($(1)_SDC))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_SDC) $$@

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc $$(call content,$$($(1)_SETTINGS))
	$$($(1)_FLOW) do-1_synth

$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(call content,$$($(1)_SETTINGS) flow/floorplan.tcl \
		flow/scan_flops.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl)
	$$($(1)_FLOW) do-2_1_floorplan

$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $$(call content,$$($(1)_SETTINGS) flow/macros.tcl \
		flow/regions.tcl)
	$$($(1)_FLOW) do-2_2_floorplan_macro

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $$(call content,$$($(1)_SETTINGS) \
		flow/taps.tcl flow/spares.tcl)
	$$($(1)_FLOW) do-2_3_floorplan_tapcell

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb $$(call content,$$($(1)_SETTINGS) flow/pdn.tcl)
	$$($(1)_FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$$($(1)_RESULTS)/3_2_place_iop.odb: $$($(1)_RESULTS)/2_floorplan.odb $$(call content,$$($(1)_SETTINGS) flow/scan_stitch.tcl)
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/3_2_place_iop.odb $$(call content,$$($(1)_SETTINGS) flow/global_place.tcl)
	$$($(1)_FLOW) do-3_3_place_gp

$$($(1)_RESULTS)/3_3_place_gp.v $$($(1)_RESULTS)/3_3_place_gp.def: $$($(1)_RESULTS)/3_3_place_gp.odb ;

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$(call content,$$($(1)_SETTINGS))
	$$($(1)_FLOW) do-3_4_place_resized

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb $$(call content,$$($(1)_SETTINGS) flow/detail_place.tcl)
	$$($(1)_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(call content,$$($(1)_SETTINGS) $$($(1)_SDC) flow/cts.tcl \
		flow/post_cts.tcl flow/timing_report.tcl tools/tools.mk $$(PNR_SETTINGS))
	$$($(1)_FLOW) do-4_1_cts do-4_cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(call content,$$($(1)_SETTINGS) flow/global_route_setup.tcl \
		flow/global_route.tcl)
	$$($(1)_FLOW) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(call content,$$($(1)_SETTINGS) flow/detail_route.tcl \
		flow/route_report.tcl)
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$($(1)_ECO)/5_route.odb: $$($(1)_RESULTS)/5_route.odb $$(call content,$$($(1)_SETTINGS) flow/eco.tcl flow/timing_report.tcl \
		$$(PNR_SETTINGS))
	mkdir -p $$($(1)_ECO)
	ECO_SOURCE=$$(CURDIR)/$$($(1)_RESULTS) ECO_SPEF="$$(ECO_SPEF)" \
	  $$($(1)_ECO_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$$($(1)_ECO)/6_final.odb: $$($(1)_ECO)/5_route.odb $$(call content,$$($(1)_SETTINGS) flow/final_report.tcl)
	$$($(1)_ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_ECO)/6_final.gds: $$($(1)_ECO)/6_final.odb
	$$($(1)_ECO_FLOW) do-gds

$$($(1)_FINAL)/dms.gds: $$($(1)_ECO)/6_final.gds
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_ECO)/6_final.def $$($(1)_FINAL)/dms.def
	cp $$($(1)_ECO)/6_final.odb $$($(1)_FINAL)/dms.odb
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_FINAL)/dms_synth.v
	$$(if $$($(1)_SCAN_RECORD),cp $$($(1)_SCAN_RECORD) $$($(1)_FINAL)/scan_chains.txt)
	cp $$< $$@
endef
