#!/bin/sh
# Run a command in a mount namespace of its own, with an empty read-only folder over each folder named
# before "--", so that the session cannot find what they hold.
if [ "$1" != "--inside" ]; then
  exec unshare --mount --propagation private sh "$0" --inside "$@"
fi
shift
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ -d "$1" ]; then
    mount -t tmpfs -o ro,size=4k none "$1" || { echo "Error: cannot hide $1"; exit 1; }
  fi
  shift
done
[ "$1" = "--" ] || { echo "Error: no command after --"; exit 1; }
shift
exec "$@"
