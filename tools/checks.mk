# CHECKS
# The project's own checks run on four threads, pinned so that their runs repeat.
export CHECK_THREADS = 4
export CHECK_SIMULATE = tools/simulate_check.sh
export CHECK_LAYOUT = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)
