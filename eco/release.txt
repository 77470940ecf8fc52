# ---------------------------------------------------------------
# release.txt : SHA-256 of the released layouts
# ---------------------------------------------------------------
# SHA-256 of each level's final.def that the patches in eco/ were written for
rpc_fitter_def_sha256 cde308ef2bfc11240d6d73e865dc2fc19b727558e627d12714fdb63658492991
