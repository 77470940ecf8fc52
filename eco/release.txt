# ---------------------------------------------------------------
# release.txt : SHA-256 of the released layouts
# ---------------------------------------------------------------
# Release 1.3, built by make signoff from commit fd5e46e8613229614705812d13d8f83c9eb1615b
# at 6 layout threads. The line below is copied from that build's layout
# record (make release-record): the top's final.def that the patches in
# eco/ are written for.
rpc_fitter_def_sha256 1f9346a90e5c3f48d3efc87ca8fa43ac79c23f18796e13e9d602ba97ad3041c9
