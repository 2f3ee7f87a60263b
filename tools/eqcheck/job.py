# ---------------------------------------------------------------------------
# job.py - eqcheck job for a placed netlist against the RTL
# ---------------------------------------------------------------------------

import pathlib
import sys

top, libraries, threads = sys.argv[1], pathlib.Path(sys.argv[2]), int(sys.argv[3])
views = sorted(f"in/lib/{view.name}" for view in libraries.glob("*.lib"))

# The engine intake reads a 12-entry array with a 4-bit index, whose
# out-of-range value is X in the RTL. With golden_x free the search gave no
# answer; dont_care lets that X take any value, as sign-off's RTL check
# also does, and the pass line names the setting.

print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{", ".join(f"'{view}'" for view in views)}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
constants: {{scan_en: 0}}
hints: ['in/hints']
threads: {threads}
budget_wall_s: 300
report_json: 'report.json'
log_file: 'eqcheck.log'""")
