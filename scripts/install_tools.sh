#!/usr/bin/env bash
# Install the Debian packages that the project's checks use and that a
# machine may lack: rumur (the model checker of make model) and jq (read by
# the makefiles). A tool already on PATH is left alone. Without root or
# apt-get, a missing tool fails the call, naming the package to install.
set -euo pipefail

missing=()
command -v rumur > /dev/null || missing+=(rumur)
command -v jq > /dev/null || missing+=(jq)
[ ${#missing[@]} -eq 0 ] && exit 0

if [ "$(id -u)" -ne 0 ] || ! command -v apt-get > /dev/null; then
  echo "tools: ${missing[*]} not installed, and this user cannot install Debian packages (apt-get install -y ${missing[*]})" >&2
  exit 1
fi
echo "tools: installing ${missing[*]} from Debian's packages"
export DEBIAN_FRONTEND=noninteractive
apt-get update -qq
apt-get install -y -qq "${missing[@]}" > /dev/null
for tool in "${missing[@]}"; do
  command -v "$tool" > /dev/null || { echo "tools: $tool still missing after apt-get" >&2; exit 1; }
done
