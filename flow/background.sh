#!/usr/bin/env bash
# Runs a long command (a whole make signoff, say) in a session of its own, and stops it again by
# the process group id recorded at its start, so that a stop never reaches another run.
#
#   flow/background.sh start FOLDER LOG command ...
#   flow/background.sh stop FOLDER
set -euo pipefail

usage() {
    echo "usage: $0 start FOLDER LOG command ... | stop FOLDER" >&2
    exit 2
}

[[ $# -ge 2 ]] || usage
action=$1
folder=$2
record=$folder/run.pgid

case $action in
start)
    [[ $# -ge 4 ]] || usage
    log=$3
    shift 3
    mkdir -p "$folder"
    if [[ -f $record ]] && kill -0 -- "-$(cat "$record")" 2>/dev/null; then
        echo "a run recorded in $record is still going" >&2
        exit 1
    fi
    setsid "$@" > "$log" 2>&1 < /dev/null &
    echo $! > "$record"
    echo "started process group $(cat "$record"), log $log"
    ;;
stop)
    [[ -f $record ]] || { echo "no run recorded in $record" >&2; exit 1; }
    group=$(cat "$record")
    if kill -TERM -- "-$group" 2>/dev/null; then
        echo "stopped process group $group"
    else
        echo "process group $group has already ended"
    fi
    rm -f "$record"
    ;;
*)
    usage
    ;;
esac
