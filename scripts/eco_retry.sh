#!/bin/sh
# Run an ECO stage's command again, in a new session, while its detailed
# routing stops with DRT-1231 (a pin without access point)
#
# Usage: scripts/eco_retry.sh RESTART_LIST COMMAND...
#
# eco_detailed_route (flow/eco_common.tcl) adds the nets of such pins to
# RESTART_LIST and stops its session. The command runs again while each failed
# session has made the list longer, up to four sessions in all; a failure that
# leaves the list as it was is returned at once.
list=$1
shift
attempt=1
while :; do
  before=$( [ -f "$list" ] && wc -l < "$list" || echo 0 )
  "$@" && exit 0
  after=$( [ -f "$list" ] && wc -l < "$list" || echo 0 )
  if [ "$after" -le "$before" ]; then
    echo "eco_retry: session $attempt failed, $list unchanged ($after nets)" >&2
    exit 1
  fi
  if [ "$attempt" -ge 4 ]; then
    echo "eco_retry: session $attempt stopped with DRT-1231, no session left ($after nets listed)" >&2
    exit 1
  fi
  echo "eco_retry: session $attempt stopped with DRT-1231, $after nets listed in $list; starting session $((attempt + 1))"
  attempt=$((attempt + 1))
done
