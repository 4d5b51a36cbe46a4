# bank port budgets: the top's share of each pin group's cycle, counted from the copy's mean
# clock arrival; the bank's constraints, the top's budget view and the budget check read this
# file, and signoff/eca_bank.toml holds the same shares
# bank_budget group kind mode share pins reason
bank_budget in_valid   input  func  68%   "in_valid" "grant and spine wire; the bank gates its input register's clock with it"
bank_budget in_kind    input  func  70%   "in_kind*" "lookup register, grant, select and spine wire"
bank_budget in_drain   input  func  65%   "in_drain*" "drain command register and spine wire"
bank_budget in_stripe  input  func  75%   "in_stripe*" "lookup register, grant, select and spine wire"
bank_budget in_word    input  func  80%   "in_word*" "lookup register, grant, select and spine wire"
bank_budget in_data    input  func  84%   "in_data*" "lookup register, grant, select and spine wire"
bank_budget in_coef    input  func  80%   "in_coef*" "lookup register, grant, select and spine wire"
bank_budget in_hold    output func  75%   "in_hold in_wait_full" "crossbar grant logic in the same cycle"
bank_budget out_drain  output func  70%   "out_valid out_data* out_row* out_word_last" "drain stream to the egress"
bank_budget out_report output func  72%   "out_written* out_done*" "reports to the stripe table"
bank_budget out_ready  input  func  55%   "out_ready" "egress register down the spine"
bank_budget rst_n      input  func  60%   "rst_n" "reset register beside the spine"
bank_budget scan_in    input  func  62%   "scan_in*" "unused while scan_en is low; the top's port delay and feed"
bank_budget scan_out   output func  55%   "scan_out*" "unused while scan_en is low; the feed to the top's port"
bank_budget scan_in    input  shift 50%   "scan_in*" "top scan port and feed"
bank_budget scan_out   output shift 50%   "scan_out*" "feed to the top's scan port"
bank_budget scan_en    static func  50%   "scan_en" "held by case analysis in each mode"
bank_budget clk        clock  func  395ps "clk" "595 ps insertion less the bank tree's 200 ps"
