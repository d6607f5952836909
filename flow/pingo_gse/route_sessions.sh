#!/bin/sh
# Runs a detailed routing session (the command given) again while it exits with status 3, which it does after it
# stopped on a pin without an access point and listed the pin's instance for the next session, up to ATTEMPTS
# sessions. Session N writes LOG_N.log, whose lines that start with TAG: are printed.
# usage: route_sessions.sh ATTEMPTS LOG TAG command...
if [ $# -lt 4 ]; then
    echo "usage: route_sessions.sh ATTEMPTS LOG TAG command..." >&2
    exit 2
fi
attempts=$1
log=$2
tag=$3
shift 3
attempt=1
while :; do
    status=0
    "$@" > "${log}_$attempt.log" 2>&1 || status=$?
    grep "^$tag:" "${log}_$attempt.log"
    if [ $status -eq 0 ]; then
        exit 0
    fi
    if [ $status -ne 3 ] || [ $attempt -ge "$attempts" ]; then
        tail -30 "${log}_$attempt.log"
        echo "route_sessions: session $attempt of at most $attempts ended with status $status" >&2
        exit 1
    fi
    attempt=$((attempt + 1))
done
