# ---------------------------------------------------------------------------
# tools.mk - commands of synthesis and the equivalence check
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit views read by both tools
# ---------------------------------------------------------------------------

KIT_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBS  = $(foreach flavour,LVT RVT SLVT,\
                 $(foreach group,INVBUF SIMPLE AO OA,\
                   $(firstword $(sort $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz))))\
                 $(KIT_NLDM)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
KIT_MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(KIT_NLDM)/$(macro).lib)

# The router, for the layout stages of flow/layout.mk
PNR = laypnr

TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# Scripts of the equivalence proof, hashed into its stamp
EQUIV_SCRIPTS = tools/eqcheck/job.py tools/eqcheck/drop_port.py

.PHONY: tools-present
tools-present:
	@for command in gatesyn laypnr eqcheck signoff openroad; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# synthesize(top, output folder, sources, sdc, black boxes, views of the
#            black boxes, reset inputs)
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_BOX_LIBS='$(6)' SYNTH_RESETS='$(7)' \
	SYNTH_THREADS='$(THREADS)' SYNTH_LEAK_PRICE='$(LEAK_PRICE)' \
	  gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|SEQ-011|PROOF-001)\]' $(2)/synth.log
endef

# ---------------------------------------------------------------------------
# Equivalence of a placed netlist with the RTL
# ---------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs in in/. Scan outputs
# come off both designs and scan_en is held low by the job.
#
# prove_equal(top, RTL sources, netlist, synthesis hints, work folder,
#             black boxes, clocks)
define prove_equal
	rm -rf $(5)
	mkdir -p $(5)/in/lib
	for view in $(KIT_SS_LIBS) $(KIT_MACRO_LIBS); do \
	  case $$view in *.gz) gunzip -c $$view ;; *) cat $$view ;; esac > $(5)/in/lib/$$(basename $$view .gz); \
	done
	gatesyn ref --top $(1) $(foreach view,$(KIT_SS_LIBS) $(KIT_MACRO_LIBS),--lib $(view)) \
	  $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	  --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
	  || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_port.py scan_out < $(3) > $(5)/in/net.v
	cp -r $(4) $(5)/in/hints
	python3 tools/eqcheck/job.py $(1) $(5)/in/lib $(THREADS) '$(or $(7),core_clk)' > $(5)/job.yaml
	cd "$$(realpath $(5))" && eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -15 check.log; exit $$status
endef
