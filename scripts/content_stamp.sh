#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# content_stamp.sh  Rewrites a stage stamp when its inputs' content changes
# ----------------------------------------------------------------------------
# Usage: content_stamp.sh STAMP [-s SETTING]... FILE...
#
# The stamp holds one checksum line per input and one line per setting. It is
# written only when that text differs from what it holds, so its date moves
# only with the content, and make redoes a stage that depends on it only then.
# A missing input is an error, so a stage never runs on a partial list.
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP [-s SETTING]... FILE..." >&2
    exit 2
fi
stamp=$1
shift

text=$(mktemp)
trap 'rm -f "$text"' EXIT

while [ $# -gt 0 ]; do
    case $1 in
        -s)
            printf 'setting %s\n' "$2" >>"$text"
            shift 2
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "$0: input $1 of $stamp is missing" >&2
                exit 1
            fi
            sha256sum -- "$1" >>"$text"
            shift
            ;;
    esac
done

if [ -f "$stamp" ] && cmp -s "$text" "$stamp"; then
    exit 0
fi

# Name what changed, to make the log explain the rebuild
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ]; then
    diff "$stamp" "$text" | sed -n 's/^> /changed: /p' >&2 || true
fi
cp "$text" "$stamp"
