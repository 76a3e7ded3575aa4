# The coverage target fails when a test of its list fails

Since 2de31e3 the `coverage` target of tb/tb.mk writes its report and then
fails when a test of its list failed (before, the list ran with its errors
ignored). Run once with `COV_LIST` set to the short list plus a failing
case (`smoke` with the SDRAM input delay raised to 9.4 ns), on the RTL of
2de31e3 before its commit: 50 passed and 1 failed, the report was written
(RTL 93.9 %, every unit 91.6 % or more), and the target ended with
"coverage: FAIL a test of ... failed (exit 1), so the figures are not the
list's" and make error 1. The release run of 6539d7a ran the target on the
short list and passed.
