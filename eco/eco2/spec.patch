diff --git a/doc/interface.rst b/doc/interface.rst
index 93e7ca3..3e09183 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -241,12 +241,20 @@ bits      field             meaning
 [31:0]    lookups           lookups completed since reset, wrapping
 [47:32]   parity errors     lookups completed with the parity error bit set, wrapping
 [48]      init done         always 1 in a status result
-[49]      reserved          0
+[49]      overflow error    1 once a lookup since reset has found bad parity in an overflow row entry
 [63:50]   reserved          0
 ========  ================  =========================================================================
 
-The counts include exactly the lookups accepted before the status read's header, and none accepted
-after it.
+The counts and the overflow error flag include exactly the lookups accepted before the status read's
+header, and none accepted after it.
+
+The overflow error flag is set by a lookup that checks an overflow row (its main row's overflow valid
+bit set and its row parity good, in any group) and finds an entry of that row with bad parity. We call
+this an overflow error lookup. It also has its parity error bit set and is counted under parity
+errors. A lookup whose errors all lie in main rows (entry or row parity) leaves the flag as it is, and
+so does a configuration read of a corrupt row. Once set, the flag stays 1 until the next reset, and a
+status read does not clear it. For example, a status read after one such lookup and a thousand clean
+ones still reports the flag as 1.
 
 Reset and initialisation
 ------------------------
@@ -262,6 +270,11 @@ the 259th edge after the edge that samples ``rst_n`` high. A zero row is empty a
 The default route is invalid, both counters are 0 and the credit count is 16 after reset.
 ``res_data`` is undefined until the first result is presented.
 
+Reset also clears the overflow error flag, and nothing else does. A flag that was set before a reset
+is never reported after it, and a lookup still in the pipeline when the reset takes effect is
+discarded without setting the flag. The first status read after reset therefore returns the flag as
+0 unless a lookup accepted after the reset has set it.
+
 The parser and the action stage must be reset by the same ``rst_n``: the action stage's result buffer
 and credit state must be emptied, or credits for results that the engine sent before its reset would
 raise the count above the buffer's depth.
@@ -299,6 +312,9 @@ write, then read of that row             the read returns the written data
 read, then write of that row             the read returns the old data
 status read among lookups                counts exactly the lookups ahead of it
 parity error lookup, then status read    the count includes that lookup
+overflow error lookup, then status read  the flag is 1 in that status result
+status read, then overflow error lookup  the flag is as it was before that lookup, 0 if no earlier
+                                         lookup since reset has set it
 configuration under backpressure         held in order behind the results ahead of it
 several results in flight                presented in request order
 =======================================  ============================================================
