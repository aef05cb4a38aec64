Release 1.1 own checks: IDCODE version 2, and the TAP-map check on the release 1.1 IDCODE of the interface document

diff --git a/scripts/bist_netlist.sv b/scripts/bist_netlist.sv
index 33c2e6d..c505274 100644
--- a/scripts/bist_netlist.sv
+++ b/scripts/bist_netlist.sv
@@ -54,7 +54,7 @@ bind fakeram_256x128 bist_macro_activity #(.WORDS(256)) activity (
 module bist_netlist_tb;
 
   localparam logic [3:0]  IR_BIST   = 4'h9;
-  localparam logic [31:0] IDCODE    = 32'h1C5C_0001;
+  localparam logic [31:0] IDCODE    = 32'h2C5C_0001;
   localparam int          MAX_POLLS = 100;
 
   // Clocks
diff --git a/scripts/scan_shift.sv b/scripts/scan_shift.sv
index 4ac8591..14a9015 100644
--- a/scripts/scan_shift.sv
+++ b/scripts/scan_shift.sv
@@ -6,7 +6,7 @@ module scan_shift;
   localparam int CHAINS = 16;
   localparam realtime SHIFT_PERIOD = 4.0;
   localparam realtime TCK_PERIOD = 20.0;
-  localparam logic [31:0] IDCODE = 32'h1C5C_0001;
+  localparam logic [31:0] IDCODE = 32'h2C5C_0001;
   localparam logic [3:0] SCAN = 4'h8;
 
   logic clk = 1'b0;
diff --git a/scripts/tap_map.py b/scripts/tap_map.py
index 1a6c2b0..267b78a 100644
--- a/scripts/tap_map.py
+++ b/scripts/tap_map.py
@@ -6,9 +6,9 @@ Usage: tap_map.py [--rtl DIR] [--lanes N] [--netlist V] [--doc DIR] (-o MAP | --
 The map is read from the TAP's localparams and registers, the BIST controller and the macro
 wrappers' fail-bit connections. Anything there that the reader does not know stops it. With
 --doc, the instructions, register lengths, IDCODE and BIST bits must match the interface
-document, and each macro's number the formula of the specification's memory table. With
---netlist, every macro instance of the netlist must have exactly one number. --check compares
-MAP with the map of the RTL instead of writing it.
+document (the IDCODE that it gives for this release), and each macro's number the formula of
+the specification's memory table. With --netlist, every macro instance of the netlist must
+have exactly one number. --check compares MAP with the map of the RTL instead of writing it.
 """
 
 import argparse
@@ -18,6 +18,9 @@ from pathlib import Path
 
 MACRO_MASTERS = ("fakeregfile_64x64", "fakeram_256x128")
 
+# The interface document gives the IDCODE of every release, so the check picks this tree's
+RELEASE = "1.1"
+
 # Captured BIST bits by their RTL expression, in the interface document's words
 BIST_FIELDS = {
     "bist_request": "request",
@@ -343,9 +346,9 @@ def check_documents(doc, tap, lanes, numbers, no_fail):
         problems.append("BYPASS differs from the interface document")
     for name in documented:
         problems.append(f"documented instruction {name} is not in the RTL")
-    match = re.search(r"IDCODE is ``32'h([0-9A-F_]+)``", section)
+    match = re.search(rf"release\s+{re.escape(RELEASE)}\s+the\s+IDCODE\s+is\s+``32'h([0-9A-F_]+)``", section)
     if not match or int(match.group(1).replace("_", ""), 16) != tap["idcode"]:
-        problems.append("IDCODE differs from the interface document")
+        problems.append(f"IDCODE differs from the interface document's release {RELEASE} IDCODE")
     if tap["idcode"] & 1 != 1:
         problems.append("IDCODE bit 0 must be 1")
     captured = {bits: text for bits, _, text in rst_table(section, "BIST bits")}
diff --git a/scripts/xcheck_tb.sv b/scripts/xcheck_tb.sv
index 62fe384..b02e492 100644
--- a/scripts/xcheck_tb.sv
+++ b/scripts/xcheck_tb.sv
@@ -269,7 +269,7 @@ module xcheck_tb;
 
     repeat (IDLE_CYCLES) @(posedge clk);
     read_idcode();
-    if (idcode !== 32'h1C5C_0001) begin
+    if (idcode !== 32'h2C5C_0001) begin
       errors++;
       $display("xcheck: IDCODE reads %h", idcode);
     end
diff --git a/tests/handoff_faults/run_faults.py b/tests/handoff_faults/run_faults.py
index f2a3e5f..79eaca3 100644
--- a/tests/handoff_faults/run_faults.py
+++ b/tests/handoff_faults/run_faults.py
@@ -82,6 +82,18 @@ def main():
                                "--doc", options.doc, "-o", str(out / "rtl_code_map.txt")],
                   r"BIST code A in the RTL, 9 in the document"))
 
+    # RTL that still carries release 1.0's IDCODE
+    old_rtl = out / "rtl_idcode"
+    shutil.copytree(options.rtl, old_rtl)
+    old_tap = old_rtl / "ccv_tap.sv"
+    old_text = old_tap.read_text()
+    if "IDCODE     = 32'h2C5C_0001;" not in old_text:
+        raise SystemExit("FAIL faults: ccv_tap.sv lacks the IDCODE that the bad copy changes")
+    old_tap.write_text(old_text.replace("IDCODE     = 32'h2C5C_0001;", "IDCODE     = 32'h1C5C_0001;"))
+    cases.append(("rtl_idcode", [sys.executable, str(SCRIPTS / "tap_map.py"), "--rtl", str(old_rtl),
+                                 "--doc", options.doc, "-o", str(out / "rtl_idcode_map.txt")],
+                  r"IDCODE differs from the interface document's release 1\.1 IDCODE"))
+
     failed = False
     for name, command, expected in cases:
         status, output = run(command, out / f"{name}.log")
