# SHA-256 of each level's final.def that the patches in eco/ were written for
rpc_fitter_def_sha256 7a736e36ffd4fef6f7a34232f38e4cd590d76ec2ca3cf7dc1f8d44e87742d606
