#!/usr/bin/env bash
# ============================================================================
# strict_deck.sh                 Antenna deck that counts joined metal only
# ============================================================================

# The kit's deck takes a net with a diode or a driver anywhere on it as
# protected on every layer, though a diode that only a higher metal joins
# cannot drain the charge of the layers below. This copy drops that flag and
# counts a layer's ratio as zero only where a diode or driver is joined by
# the metal up to that layer. Usage: strict_deck.sh KIT_DECK_DIR OUTPUT
set -euo pipefail
decks=$1
output=$2

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$output"

# Each edit must have taken
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$output"; then
    echo "strict-antenna: the kit's deck has changed, no line holds: $pattern" >&2
    exit 1
  fi
done
