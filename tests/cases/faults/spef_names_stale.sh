#!/usr/bin/env bash
# Parasitics of another netlist
set -euo pipefail

# Rename every entry of the name map, so that the file reads without an error
# and matches no net or cell of the netlist, as a SPEF left from an older
# build would
mkdir -p "$(dirname "$2")"
sed '/^\*NAME_MAP/,/^\*\(PORTS\|D_NET\)/ s/^\(\*[0-9][0-9]*\) /\1 stale_/' "$1" > "$2"
echo "Wrote $2 from $1 with $(grep -c '^\*[0-9]* stale_' "$2") names renamed"
