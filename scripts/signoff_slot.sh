#!/bin/sh
# Runs a command while it holds one of SIGNOFF_SLOTS slots (default 2), so that no more
# sign-off runs than that go side by side. Each sign-off run's controller holds up to 9 GB,
# and three runs with their tools reached the 47 GB of the build machine.
# usage: scripts/signoff_slot.sh LOCK_DIR COMMAND [ARGS...]
# exits with the command's status; waits while every slot is taken.
set -u
dir=$1
shift
slots=${SIGNOFF_SLOTS:-2}
case $slots in
    ''|*[!0-9]*|0) echo "signoff_slot.sh: SIGNOFF_SLOTS must be a positive whole number, not '$slots'" >&2; exit 2 ;;
esac
command -v flock >/dev/null || { echo "signoff_slot.sh: flock not found" >&2; exit 2; }
mkdir -p "$dir" || exit 2
announced=0
while :; do
    i=1
    while [ "$i" -le "$slots" ]; do
        # -E 75: the slot is taken; any other status is the command's own
        flock -n -E 75 "$dir/slot$i" "$@"
        status=$?
        if [ "$status" -ne 75 ]; then
            exit "$status"
        fi
        i=$((i + 1))
    done
    if [ "$announced" -eq 0 ]; then
        echo "signoff_slot.sh: all $slots sign-off slots taken, waiting: $*"
        announced=1
    fi
    sleep 20
done
