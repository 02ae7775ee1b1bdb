# The root holds release 2.0. Its sources start as the patched copy that the
# build of release 1.2 makes (build/eco2/src): the model stays equal to it, and
# only the RTL and testbench files named here carry the changes of release 2.0.
R2_CHANGED_RTL = rtl/sram_2c_64x64.sv rtl/sram_sp_256x256.sv rtl/staging_fifo.sv rtl/replay_control.sv \
  rtl/replay_buffer.sv rtl/fec_encoder.sv rtl/lane_read_control.sv rtl/lane_striper.sv rtl/txls.sv \
  rtl/flit_assembler.sv rtl/clock_controller.sv tb/txls_tb.sv tb/txls_link_agent.sv tb/README.rst
FOLD_ROOT ?= .

.PHONY: fold-check fold-check-bad

fold-check: $(ECO2_DESIGN)
	@status=0; \
	for file in $$(cd $(ECO2_SRC) && find rtl tb model -type f -not -path '*/__pycache__/*' | sort) tests/test_model.py; do \
	  case " $(R2_CHANGED_RTL) " in *" $$file "*) continue ;; esac; \
	  cmp -s $(ECO2_SRC)/$$file $(FOLD_ROOT)/$$file || { echo "fold-check: FAIL, $$file differs from release 1.2"; status=1; }; \
	done; \
	for file in $$(cd $(FOLD_ROOT) && find rtl tb model -type f -not -path '*/__pycache__/*' | sort); do \
	  [ -e $(ECO2_SRC)/$$file ] || [ $$file = tb/pending ] || case " $(R2_CHANGED_RTL) " in *" $$file "*) ;; \
	    *) echo "fold-check: FAIL, $$file is not in release 1.2"; status=1 ;; esac; \
	done; \
	python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); b = json.load(open(sys.argv[2])); \
	  a["files"] = [f for f in a["files"] if f not in sys.argv[3].split()]; b["files"] = [f for f in b["files"] if f not in sys.argv[3].split()]; \
	  sys.exit(0 if a == b else 1)' $(ECO2_SRC)/design.json $(FOLD_ROOT)/design.json "$(R2_CHANGED_RTL)" \
	  || { echo "fold-check: FAIL, design.json differs from release 1.2"; status=1; }; \
	[ $$status -eq 0 ] && echo "fold-check: rtl, tb, model and design.json are those of release 1.2$(if $(strip $(R2_CHANGED_RTL)), apart from $(R2_CHANGED_RTL))"; \
	exit $$status

# a copy of the root with one line of the RTL changed must fail
fold-check-bad:
	@rm -rf build/fold-bad && mkdir -p build/fold-bad/tests
	@cp -r rtl tb model design.json build/fold-bad/ && cp tests/test_model.py build/fold-bad/tests/
	@sed -i '0,/clear_only/s/clear_only/clear_any/' build/fold-bad/rtl/apb_regs.sv
	@if $(MAKE) --no-print-directory fold-check FOLD_ROOT=build/fold-bad > build/fold-bad/out.txt 2>&1; then \
	  echo "fold-check-bad: a changed copy passed"; exit 1; fi
	@grep FAIL build/fold-bad/out.txt
	@echo "fold-check-bad: the changed copy was refused"
