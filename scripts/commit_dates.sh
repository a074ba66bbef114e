#!/bin/bash
# ----------------------------------------------------------------------
# commit_dates.sh
# Dates each committed file by the commit that last changed it
# ----------------------------------------------------------------------
# A checkout laid anew dates every file at the time of checkout, so make
# would take every stage of a build folder kept from before as out of
# date and start from synthesis. Run in a clean work tree, this gives
# each file the date of the last commit that changed its content, so a
# stage is redone only when one of its inputs changed after the stage
# was built. Files with changes that are not committed keep their dates.
set -euo pipefail
cd "$(dirname "$0")/.."

git rev-parse --is-inside-work-tree >/dev/null
dirty=$(git status --porcelain --untracked-files=no | cut -c4-)

# Newest commit first: the first date seen for a path is its last change.
git log --format='@%ct' --name-only --no-renames HEAD | awk '
    /^@/ { date = substr($0, 2); next }
    NF && !($0 in seen) { seen[$0] = date; print date "\t" $0 }
' | while IFS=$'\t' read -r date path; do
    [ -f "$path" ] || continue
    if [ -n "$dirty" ] && grep -qxF "$path" <<<"$dirty"; then
        continue
    fi
    touch -h -d "@$date" "$path"
done
echo "commit_dates: $(git ls-files | wc -l) files dated by their last commit"
