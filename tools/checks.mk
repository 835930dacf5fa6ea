# Tools of the own checks in tests/checks.mk
#
# Layout scripts of the checks run through run_layout of tools.mk.

# Simulation: bench top, log, sources, cell and macro models, bench parameters
# (NAME=VALUE) and include folders
# It runs in four states with every register and memory at x to start. The
# cell models are read without their specify blocks.
define run_simulation
poppy sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) -nospecify $(addprefix -I ,$(6)) $(addprefix -v ,$(4)) $(addprefix -G ,$(5)) $(3) > $(2) 2>&1
endef

# Equivalence reference: file, findings, log, top, parameters (NAME=VALUE),
# outputs that the netlist lacks, Liberty files and RTL files
define run_reference
gatesyn ref --threads $(THREADS) --top $(4) $(addprefix -G ,$(5)) $(addprefix --remove-port ,$(6)) $(addprefix --lib ,$(7)) --findings $(2) -o $(1) $(8) > $(3) 2>&1
endef

# Equivalence job: file, top, Liberty files, clocks, inputs held at 0, time
# budget in seconds and the folder of synthesis stages, if any
# The inputs lie in in/ below the folder that the check runs in. With two
# clocks the pulse and crossing rule is off, so glitches and crossings stay
# unchecked here. The stages only guide the search, and without them a proof
# of the whole design did not end in half an hour.
equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)
equivalence_list = [$(subst ' ','$(equivalence_comma) ',$(strip $(foreach item,$(1),'$(item)')))]
equivalence_zeros = {$(subst @, ,$(subst $(equivalence_space),$(equivalence_comma)@,$(strip $(foreach item,$(1),$(item):@0))))}

define write_equivalence_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: $(call equivalence_list,$(3))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call equivalence_list,$(4))" \
  "control_rule: off" \
  "constants: $(call equivalence_zeros,$(5))" \
  "budget_wall_s: $(6)" \
  $(if $(7),"hints: ['$(7)']") \
  "threads: $(THREADS)" \
  "report_json: report.json" > $(1)
endef

# Equivalence check: folder (a real path), job file, log
define run_equivalence
(cd $(1) && eqcheck --config $(2) > $(3) 2>&1)
endef

# Equivalence verdict: exit status, netlist, log
# Only 0 passes. A real difference can also end as 2, no answer.
define equivalence_verdict
case $(1) in \
  0) echo "PASS check-equivalence: $(2) is equivalent to the RTL";; \
  1) echo "FAIL check-equivalence: $(2) is not equivalent to the RTL (see $(3))";; \
  2) echo "FAIL check-equivalence: no answer within the budget for $(2) (see $(3))";; \
  *) echo "FAIL check-equivalence: the check could not run, status $(1) (see $(3))";; \
esac; [ $(1) -eq 0 ]
endef
