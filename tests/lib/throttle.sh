# ----------------------------------------------------------------------------
# throttle.sh : job slot wait for the sh test scripts
# ----------------------------------------------------------------------------

# throttle LIMIT LIST: return once fewer than LIMIT background jobs run, at
# once for a LIMIT of 0. The job list is written to the file LIST because a
# command substitution runs in a subshell, which has no jobs in dash, and
# dash keeps finished jobs in the list of jobs -p.
throttle() {
    [ "$1" -gt 0 ] || return 0
    while jobs > "$2" && [ "$(grep -c Running "$2")" -ge "$1" ]; do
        sleep 1
    done
}
