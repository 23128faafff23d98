/pin("rpc_data\[0\]")/,/^    }$/s/values("-\{0,1\}[0-9.]*,/values("9.0,/
