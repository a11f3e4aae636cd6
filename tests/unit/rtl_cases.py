#!/usr/bin/env python3
"""Copies of the RTL, or of the clock gate cell's model, with one change each, which a unit bench must
catch: FOLDER/NAME/rtl and FOLDER/NAME/sg13g2_slgcp_1.sv."""
import shutil
import sys

folder = sys.argv[1]

# Name, file, text and its replacement. Each change stands for one mutant of the chip that no pin
# shows, applied to the module that the unit bench instantiates once.
CASES = [
    # The link's port-reset synchronizer with its first stage stuck at 1
    ("reset_stage", "sync_reset.sv",
     "else           stages <= {stages[0], 1'b1};",
     "else           stages <= {1'b1, 1'b1};"),
    # The read-data clock gate's test pin inverted, which opens the gate in every functional cycle
    ("read_gate_test_pin", "sram_1p_256x64.sv",
     "    .enable  (read_pending),\n    .scan_en (scan_en),",
     "    .enable  (read_pending),\n    .scan_en (!scan_en),"),
    # The issue unit's class register of the next table without its reset
    ("issue_next_reset", "issue.sv",
     "      any_next <= 1'b0;\n",
     ""),
    ("issue_next_reset", "issue.sv",
     "      any_next <= |(ready_next);\n",
     ""),
    ("issue_next_reset", "issue.sv",
     "  assign take_current =",
     "  always_ff @(posedge clk) begin\n    any_next <= |(ready_next);\n  end\n\n  assign take_current ="),
    # Mutant 109, the write-back unit's COMPUTE match stuck at 1 for finished_q alone: the token
    # loads outside COMPUTE, in every cycle whose slot words are not an iTD or siTD
    ("wback_token_compute", "wback.sv",
     "  assign finished_load = (state == COMPUTE && !kind[1]);",
     "  assign finished_load = !kind[1];"),
    # The write-back unit of release 1.1, which took cache read answers in WAIT alone
    ("wback_read_wait", "wback.sv",
     "      if (cache_read_data_valid) begin",
     "      if (cache_read_data_valid && state == WAIT) begin"),
    ("wback_read_wait", "wback.sv",
     "  assign first_words_load = (cache_read_data_valid && read_received == 2'd0);",
     "  assign first_words_load = (cache_read_data_valid && state == WAIT && read_received == 2'd0);"),
    ("wback_read_wait", "wback.sv",
     "  assign second_words_load = (cache_read_data_valid && read_received != 2'd0);",
     "  assign second_words_load = (cache_read_data_valid && state == WAIT && read_received != 2'd0);"),
    # The packet DMA of release 1.1, which popped one window word on a last TX word that spans two
    ("pdma_window_pop", "pdma.sv",
     "      if (out_emit && tx_ready && out_left <= 11'd4) window_count <= 2'd0;\n      else window_count",
     "      window_count"),
]

# Changes to the clock gate cell's model, which the benches read beside the RTL
GATE_MODEL = "tests/unit/sg13g2_slgcp_1.sv"
MODEL_CASES = [
    # The gated clock one scheduling step behind its source, so that a gated flop samples the
    # launching flop's new value
    ("gate_edge_late",
     "  assign GCLK = CLK & enable_latched;",
     "  always @(CLK or enable_latched) GCLK <= CLK & enable_latched;"),
    # The enable passed straight through, so that a glitch while the clock is high reaches GCLK
    ("gate_no_latch",
     "    if (!CLK) enable_latched = GATE | SCE;",
     "    enable_latched = GATE | SCE;"),
]


def change(name, path, text, replacement):
    source = open(path).read()
    if source.count(text) != 1:
        sys.exit(f"FAIL  case {name}: {path} holds {source.count(text)} copies of the text to change")
    open(path, "w").write(source.replace(text, replacement))
    print(f"case {name}: {path.removeprefix(folder + '/' + name + '/')} changed")


made = set()
for name, file, text, replacement in CASES:
    if name not in made:
        shutil.rmtree(f"{folder}/{name}", ignore_errors=True)
        shutil.copytree("rtl", f"{folder}/{name}/rtl")
        made.add(name)
    change(name, f"{folder}/{name}/rtl/{file}", text, replacement)

for name, text, replacement in MODEL_CASES:
    shutil.rmtree(f"{folder}/{name}", ignore_errors=True)
    shutil.copytree("rtl", f"{folder}/{name}/rtl")
    shutil.copy(GATE_MODEL, f"{folder}/{name}/sg13g2_slgcp_1.sv")
    change(name, f"{folder}/{name}/sg13g2_slgcp_1.sv", text, replacement)
