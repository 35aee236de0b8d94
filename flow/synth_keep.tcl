# Register keep for synthesis

# Mark every register kept, so that opt_merge leaves equal registers apart. A merged register
# has no partner in the sign-off comparison with the RTL. Constant registers are still removed.
setattr -set keep 1 {t:$*dff*}
