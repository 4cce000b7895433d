#!/bin/sh
# Builds a past release from its release commit, in a git worktree under
# build/releases with a build folder of its own, and runs make there with the
# goals given, from an environment that holds only the tools' paths and the
# thread counts, so that no setting of the caller's make reaches the
# release's. The worktree is made once and must stay at that commit.
set -eu
release=$1
commit=$2
shift 2
tree=build/releases/$release

if [ ! -e "$tree/.git" ]; then
  mkdir -p build/releases
  git worktree prune
  git worktree add --detach "$tree" "$commit"
fi
want=$(git rev-parse "$commit^{commit}")
have=$(git -C "$tree" rev-parse HEAD)
if [ "$want" != "$have" ]; then
  echo "$tree is at $have, not release $release's commit $want"
  exit 1
fi
if [ -n "$(git -C "$tree" status --porcelain --untracked-files=no)" ]; then
  echo "$tree has changes against release $release's commit"
  exit 1
fi

cd "$tree"
mkdir -p build
status=0
for goal in "$@"; do
  echo "release $release: make $goal"
  # each goal word list is split on spaces, so "ECO=eco1 power-corners" is one make call
  env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR="${TMPDIR:-/tmp}" ${PDK_ROOT:+PDK_ROOT="$PDK_ROOT"} \
    ${FLOW_HOME:+FLOW_HOME="$FLOW_HOME"} ${PYTHON_EXE:+PYTHON_EXE="$PYTHON_EXE"} \
    make THREADS="${THREADS:-8}" SIGNOFF_CORES="${SIGNOFF_CORES:-8}" $goal \
    || { echo "FAIL release $release: make $goal"; status=1; }
done
exit $status
