# DIRC PID engine build

NUM_CORES ?= 4
BENCH_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
WORK_HOME ?= $(ROOT)/build/flow
DESIGN_CONFIG := $(ROOT)/flow/config.mk
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dirc_pid/base
ECO_CLOCK_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dirc_pid/eco_clock
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dirc_pid/eco
ECO_CLOSE_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/dirc_pid/eco_close
VIEWS := $(ROOT)/build/views
VIEWS_WORK := $(ROOT)/build/views-work
# the database that is signed off and handed off: eco_close (the ECO's
# closing round, after its clock and timing rounds), eco (the timing round)
# or base (the flow's routed database)
SIGNOFF_VARIANT ?= eco_close
# the make target that builds each variant's database
VARIANT_TARGET = $(if $(filter base,$(SIGNOFF_VARIANT)),final,$(SIGNOFF_VARIANT))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
SLOTS ?= 8
# Remove a stage's results when the content of its inputs has changed,
# since the flow itself compares only dates.
STAMPS = python3 $(ROOT)/scripts/stage_stamps.py $(WORK_HOME)
STAMP_VARS = SLOTS=$(SLOTS)

.PHONY: synth floorplan place cts route final eco_clock eco eco_close bench views signoff ci clean

synth:
	$(STAMPS) synth $(STAMP_VARS)
	$(ORFS) synth

floorplan: synth
	$(STAMPS) floorplan $(STAMP_VARS)
	$(ORFS) floorplan

# global placement, repair and legalization, then the stage checks
place: floorplan
	$(STAMPS) place $(STAMP_VARS)
	$(ORFS) place
	RESULTS_DIR=$(RESULTS) SDC_FILE=$(ROOT)/constraints/dirc_pid.sdc \
		$(OPENROAD) $(ROOT)/flow/check_place.tcl
	PLACED_ODB=$(RESULTS)/3_place.odb FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		$(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl

cts: place
	$(STAMPS) cts $(STAMP_VARS)
	$(ORFS) cts

route: cts
	$(STAMPS) route $(STAMP_VARS)
	$(ORFS) route

final: route
	$(STAMPS) finish $(STAMP_VARS)
	$(ORFS) finish

# Clock round of the ECO on the routed database (flow/eco.tcl with
# DIRC_ECO_MODE=clock): sign-off's extraction of the routed database, tree
# drivers over their slew sized in place, a buffer at each register clock
# pin still over and a delay chain at each early port register
# (flow/port_skew.tcl), then a detailed route of every signal net, so that the
# timing round below repairs on routed and extracted clock wiring.
ECO_CLOCK_SPEF = $(ROOT)/build/signoff/eco-clock-source
eco_clock: final
	$(STAMPS) eco_clock $(STAMP_VARS)
	test -f $(ECO_CLOCK_RESULTS)/6_final.odb || { \
		signoff run signoff/dirc_pid.toml --only parasitics -D variant=base \
			--out $(ECO_CLOCK_SPEF) -j $(NUM_CORES) && \
		$(ORFS) FLOW_VARIANT=eco_clock RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			DIRC_ECO_MODE=clock DIRC_ECO_SOURCE=$(RESULTS) \
			DIRC_ECO_SPEF_DIR=$(ECO_CLOCK_SPEF)/parasitics run && \
		test -f $(ECO_CLOCK_RESULTS)/6_1_fill.odb && \
		$(ORFS) FLOW_VARIANT=eco_clock SKIP_REPORT_METRICS=1 do-6_report; }

# Timing round of the ECO (flow/eco.tcl) on sign-off's extraction of the
# clock round's database: misplaced delay cells moved to their pins, port
# buffers, drivers over their limits sized, setup and hold repair, the decaps
# placed again, a detailed route of every signal net from an incremental
# global route and antenna rounds; then the flow's final report and GDS.
ECO_SPEF = $(ROOT)/build/signoff/eco-source
eco: eco_clock
	$(STAMPS) eco $(STAMP_VARS)
	test -f $(ECO_RESULTS)/6_final.gds || { \
		signoff run signoff/dirc_pid.toml --only parasitics -D variant=eco_clock \
			--out $(ECO_SPEF) -j $(NUM_CORES) && \
		$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
			DIRC_ECO_SOURCE=$(ECO_CLOCK_RESULTS) DIRC_ECO_SPEF_DIR=$(ECO_SPEF)/parasitics run && \
		test -f $(ECO_RESULTS)/6_1_fill.odb && \
		$(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds; }

# Closing round of the ECO (flow/eco_close.tcl) on sign-off's extraction of
# the timing round's database: drivers over their limits sized in place and
# a buffer at each register clock pin over 0.145 ns at the typical corner,
# then a route of only the nets whose pins changed, every other wire held
# (flow/eco_held.tcl); then the flow's final report and GDS.
ECO_CLOSE_SPEF = $(ROOT)/build/signoff/eco-close-source
eco_close: eco
	$(STAMPS) eco_close $(STAMP_VARS)
	test -f $(ECO_CLOSE_RESULTS)/6_final.gds || { \
		signoff run signoff/dirc_pid.toml --only parasitics -D variant=eco \
			--out $(ECO_CLOSE_SPEF) -j $(NUM_CORES) && \
		$(ORFS) FLOW_VARIANT=eco_close RUN_SCRIPT=$(ROOT)/flow/eco_close.tcl RUN_LOG_NAME_STEM=6_0_eco \
			DIRC_ECO_SOURCE=$(ECO_RESULTS) DIRC_ECO_SPEF_DIR=$(ECO_CLOSE_SPEF)/parasitics run && \
		test -f $(ECO_CLOSE_RESULTS)/6_1_fill.odb && \
		$(ORFS) FLOW_VARIANT=eco_close SKIP_REPORT_METRICS=1 do-6_report do-gds; }

# The bench: the testbench with the counter-write runs patched in, written to
# build/bench, where design.json names it. A copy whose content is unchanged
# keeps its date.
BENCH_COPY := $(ROOT)/build/bench
bench:
	mkdir -p $(BENCH_COPY)/next
	cp $(ROOT)/tb/dirc_pid_tb.sv $(BENCH_COPY)/next/dirc_pid_tb.sv
	patch -d $(BENCH_COPY)/next -p2 --forward --batch --fuzz=0 --no-backup-if-mismatch \
		--reject-file=- < $(ROOT)/tb/counter_write.patch
	rsync --checksum $(BENCH_COPY)/next/dirc_pid_tb.sv $(BENCH_COPY)/dirc_pid_tb.sv

# Hand-off views of the signed-off database (SIGNOFF_VARIANT) in $(VIEWS):
# GDS, abstract, netlist, Liberty and SPEF at each corner, the SDC of each
# mode and the power reports, then the cross-check of the views.
VIEWS_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/dirc_pid/$(SIGNOFF_VARIANT)
VIEWS_CONFIG = signoff/dirc_pid.toml
views: $(VARIANT_TARGET) bench
	cd $(ROOT) && python3 scripts/views/build_views.py --variant $(SIGNOFF_VARIANT) \
		--results $(VIEWS_RESULTS) --views $(VIEWS) --work $(VIEWS_WORK) --cores $(NUM_CORES) \
		--config $(VIEWS_CONFIG)
	cd $(ROOT) && python3 scripts/check_views.py --views $(VIEWS) --results $(VIEWS_RESULTS) \
		--work $(VIEWS_WORK)/check

# Damaged copies of the built views, each of which the cross-check must fail
.PHONY: views-faults
views-faults:
	cd $(ROOT) && python3 tests/faults/views_faults.py --views $(VIEWS) --results $(VIEWS_RESULTS) \
		--work $(VIEWS_WORK)/faults

# the whole flow, the three ECO rounds, the sign-off command and the
# project's own checks on the closing round's database; SIGNOFF_VARIANT=eco
# or base signs off the timing round's or the flow's routed database instead
# SIGNOFF_FLAGS passes more options to the sign-off run, such as
# --record, or --release in a run of its own (sign-off refuses both together).
SIGNOFF_FLAGS ?=
signoff: $(VARIANT_TARGET) bench
	signoff run signoff/dirc_pid.toml -D variant=$(SIGNOFF_VARIANT) -j $(NUM_CORES) $(SIGNOFF_FLAGS); verdict=$$?; \
	VARIANT=$(SIGNOFF_VARIANT) NUM_CORES=$(NUM_CORES) scripts/own_checks.sh; own=$$?; \
	exit $$((verdict | own))

# the test command of the continuous integration
ci: bench
	NUM_CORES=$(NUM_CORES) BENCH_JOBS=$(BENCH_JOBS) scripts/ci.sh

clean:
	rm -rf $(WORK_HOME) $(VIEWS) $(VIEWS_WORK)
