#!/bin/sh
# Give every committed file that has no local change the time of the last
# commit that changed it. A fresh checkout then looks as old as its commits,
# so a build folder kept from an earlier run of the same commits is reused
# stage by stage, and a stage is built again only where a later commit
# changed one of its inputs.
set -e
cd "$(git rev-parse --show-toplevel)"
changed=$(git status --porcelain --untracked-files=no | cut -c4-)
git log --format='commit %ct' --name-only --no-renames HEAD | awk '
  /^commit / { time = $2; next }
  NF && !($0 in seen) { seen[$0] = 1; print time "\t" $0 }
' | while IFS="$(printf '\t')" read -r time file; do
  [ -f "$file" ] || continue
  case " $(echo $changed) " in
    *" $file "*) continue ;;
  esac
  touch -m -d "@$time" "$file"
done
