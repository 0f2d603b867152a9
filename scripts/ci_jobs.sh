# ----------------------------------------------------------------------------
# ci_jobs.sh : job caps of the CI set, sourced by .ci/run and release.sh
# ----------------------------------------------------------------------------
# Six recipes run at once, each with its own simulations in parallel. The
# caps keep the load near twice the core count. With nearly every build and
# simulation started at once, the CI set took 358 CPU minutes, against about
# 203 for the same steps run a few at a time.
export TB_JOBS=10
export HIST_JOBS=8
export BAND_JOBS=6
export BACKEND_JOBS=6
export PLANTED_JOBS=6
CI_MAKE_JOBS=6
