# ---------------------------------------------------------------
# release.txt : SHA-256 of the released layouts
# ---------------------------------------------------------------
# Release 1.3, built by make signoff from commit 17072b69ad5c95904ad67e5ebd1849fd70a4c2d9
# at 6 layout threads. The line below is copied from that build's layout
# record (make release-record): the top's final.def that the patches in
# eco/ are written for.
rpc_fitter_def_sha256 e3c9bff69edb912aacf713fcfc639709816adcf0ff477336dfc3a2f04ef4709c
