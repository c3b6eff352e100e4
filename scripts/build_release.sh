#!/usr/bin/env bash
# Build a release from its commit
# The layouts of a commit are built in a worktree of their own, with that commit's flow, at the thread count
# that the release's stage checksums were taken at.
set -euo pipefail
cd "$(dirname "${BASH_SOURCE[0]}")/.."

if [ $# -lt 2 ]; then
  echo "usage: scripts/build_release.sh COMMIT FOLDER [THREADS] [TARGETS]"
  exit 2
fi
commit=$1
folder=$2
threads=${3:-12}
targets=${4:-adccal-final lane-views}

# Check out the commit, or reuse a worktree that holds it
wanted=$(git rev-parse --verify "$commit^{commit}")
if [ -e "$folder" ]; then
  found=$(git -C "$folder" rev-parse HEAD 2>/dev/null || true)
  if [ "$found" != "$wanted" ]; then
    echo "build_release: $folder exists and does not hold $commit"
    exit 1
  fi
  echo "build_release: reusing the worktree $folder at $commit"
else
  echo "build_release: checking out $commit in $folder"
  git worktree add --detach "$folder" "$wanted"
fi
mkdir -p "$folder/build"

# Build the layouts with the release's own flow
echo "build_release: make $targets THREADS=$threads in $folder"
start=$(date +%s)
make -C "$folder" --no-print-directory $targets THREADS="$threads"
echo "build_release: $commit built in $(( $(date +%s) - start )) s"
