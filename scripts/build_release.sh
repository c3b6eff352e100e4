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

# Check out the commit, or reuse a clean worktree that holds it
# The commit must be in this clone's history, so a shallow clone or a copy without .git cannot build a release.
if ! wanted=$(git rev-parse --verify --quiet "$commit^{commit}"); then
  echo "build_release: commit $commit is not in this clone's history (a full clone is needed)"
  exit 1
fi
git worktree prune
if [ -e "$folder" ]; then
  found=$(git -C "$folder" rev-parse HEAD 2>/dev/null || true)
  if [ "$found" != "$wanted" ]; then
    echo "build_release: $folder exists and does not hold $commit"
    exit 1
  fi
  if [ -n "$(git -C "$folder" status --porcelain)" ]; then
    echo "build_release: the worktree $folder has local changes"
    git -C "$folder" status --short | head -5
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
