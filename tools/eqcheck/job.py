# ---------------------------------------------------------------------------
# job.py - eqcheck job for a placed netlist against the RTL
# ---------------------------------------------------------------------------

import pathlib
import sys

top, libraries, threads = sys.argv[1], pathlib.Path(sys.argv[2]), int(sys.argv[3])
clocks = sys.argv[4].split() if len(sys.argv) > 4 else ["core_clk"]
views = sorted(f"in/lib/{view.name}" for view in libraries.glob("*.lib"))
clock_list = ", ".join(f"'{clock}'" for clock in clocks)

# With more than one clock the control rule is switched off, as the checker
# asks. Glitches and crossings are then left to the crossing check.
control = "\ncontrol_rule: off" if len(clocks) > 1 else ""

print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(f"'{view}'" for view in views)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clock_list}]
constants: {{scan_en: 0}}
hints: ['in/hints']
threads: {threads}
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'{control}""")
