#!/bin/sh
# Prints what a flow stage reads, for its digest: the settings as the flow resolves them, then the
# content of each file that they name. The project's root is written as <root>, so that a checkout in
# another folder, with the same content, gives the same digest.
set -e
command=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)

# SETTINGS AS THE FLOW RESOLVES THEM
goals=""
for name in "$@"; do
  goals="$goals print-$name"
done
settings=$(eval "$command -s $goals")
printf '%s\n' "$settings" | sed "s|$root|<root>|g"

# FILES THAT THE SETTINGS NAME
for word in $(printf '%s\n' "$settings" | cut -d: -f2-); do
  if [ -f "$word" ]; then
    printf '%s  %s\n' "$(sha256sum < "$word" | cut -d' ' -f1)" "$word" | sed "s|$root|<root>|"
  fi
done
