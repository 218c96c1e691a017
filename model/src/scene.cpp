// ============================================================================
// scene.cpp
// Scene parsing, procedural texture and rendering
// ============================================================================
#include "pv/scene.hpp"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace pv {

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

uint64_t Random::next() {
  state_ += 0x9E3779B97F4A7C15ull;
  uint64_t z = state_;
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

double Random::uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }

double Random::gaussian() {
  double u1 = uniform();
  double u2 = uniform();
  if (u1 < 1e-300) u1 = 1e-300;
  return std::sqrt(-2.0 * std::log(u1)) * std::cos(2.0 * M_PI * u2);
}

// ----------------------------------------------------------------------------
// Parsing
// ----------------------------------------------------------------------------

namespace {

struct RegisterEntry {
  const char* name;
  uint32_t address;
};

const RegisterEntry kRegisters[] = {
    {"ID", 0x000},           {"VERSION", 0x004},      {"CONTROL", 0x008},
    {"STATUS", 0x00C},       {"TRIG_PERIOD", 0x010},  {"TRIG_WIDTH", 0x014},
    {"EXPOSURE_OFFSET", 0x018}, {"TIME_US", 0x01C},   {"HARRIS_THRESHOLD", 0x020},
    {"LK_CAP", 0x024},       {"LK_EPSILON", 0x028},   {"LK_MIN_TRACE", 0x02C},
    {"IMU_CONFIG", 0x030},   {"CMD_ERRORS", 0x034},   {"LK_REJECT", 0x038},
    {"PREDICTOR", 0x03C},
    {"CAM0_FRAMES", 0x040},  {"CAM1_FRAMES", 0x044},  {"CAM2_FRAMES", 0x048},
    {"CAM3_FRAMES", 0x04C},  {"IMAGE_CONTROL", 0x050},
};

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

bool parse_number(const std::string& text, double& value) {
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  return !text.empty() && end && *end == '\0';
}

bool parse_integer(const std::string& text, long long& value) {
  char* end = nullptr;
  value = std::strtoll(text.c_str(), &end, 0);
  return !text.empty() && end && *end == '\0';
}

bool split_fields(const std::string& text, std::map<std::string, std::string>& fields,
                  std::string& error) {
  std::istringstream stream(text);
  std::string token;
  while (stream >> token) {
    size_t equal = token.find('=');
    if (equal == std::string::npos || equal == 0) {
      error = "expected key=value, got '" + token + "'";
      return false;
    }
    std::string key = token.substr(0, equal);
    if (fields.count(key)) {
      error = "repeated field '" + key + "'";
      return false;
    }
    fields[key] = token.substr(equal + 1);
  }
  return true;
}

bool take_integer(std::map<std::string, std::string>& fields, const std::string& key,
                  long long& value, bool required, std::string& error) {
  auto it = fields.find(key);
  if (it == fields.end()) {
    if (required) error = "missing field '" + key + "'";
    return !required;
  }
  if (!parse_integer(it->second, value)) {
    error = "bad integer for '" + key + "'";
    return false;
  }
  fields.erase(it);
  return true;
}

bool parse_camera(const std::string& value, CameraScene& camera, bool& noise_set,
                  std::string& error) {
  std::map<std::string, std::string> fields;
  if (!split_fields(value, fields, error)) return false;
  static const std::map<std::string, std::set<std::string>> kAllowed = {
      {"translation", {"vx", "vy", "vx_amp", "vy_amp", "period"}},
      {"rotation", {"rotation", "cx", "cy"}},
      {"zoom", {"zoom", "cx", "cy"}},
      {"mixed", {"vx", "vy", "vx_amp", "vy_amp", "period", "rotation", "zoom", "cx", "cy"}},
      {"turn", {"speed", "direction", "rotation", "rest", "turn", "cx", "cy"}},
  };
  std::string type = fields.count("motion") ? fields["motion"] : "translation";
  auto allowed = kAllowed.find(type);
  if (allowed == kAllowed.end()) {
    error = "unknown motion '" + type + "'";
    return false;
  }
  camera.motion.type = type;
  for (const auto& field : fields) {
    const std::string& key = field.first;
    if (key == "motion") continue;
    if (key == "seed") {
      long long seed = 0;
      if (!parse_integer(field.second, seed)) {
        error = "bad seed";
        return false;
      }
      camera.seed = static_cast<uint64_t>(seed);
      continue;
    }
    if (key == "texture") {
      if (field.second != "procedural" && field.second != "cells") {
        error = "unknown texture '" + field.second + "'";
        return false;
      }
      camera.texture = field.second;
      continue;
    }
    if (key == "step_frame" || key == "gain_frame") {
      long long frame = 0;
      if (!parse_integer(field.second, frame) || frame < 0) {
        error = "bad " + key;
        return false;
      }
      (key == "step_frame" ? camera.step_frame : camera.gain_frame) = static_cast<int>(frame);
      continue;
    }
    double number = 0;
    if (!parse_number(field.second, number)) {
      error = "bad number for '" + key + "'";
      return false;
    }
    if (key == "noise") {
      camera.noise = number;
      noise_set = true;
      continue;
    }
    if (key == "contrast" || key == "step_contrast" || key == "gain") {
      if (number <= 0) {
        error = key + " must be positive";
        return false;
      }
      (key == "contrast" ? camera.contrast : key == "gain" ? camera.gain : camera.step_contrast) = number;
      continue;
    }
    if (!allowed->second.count(key)) {
      error = "field '" + key + "' does not apply to motion " + type;
      return false;
    }
    Motion& m = camera.motion;
    if (key == "vx") m.vx = number;
    if (key == "vy") m.vy = number;
    if (key == "vx_amp") m.vx_amp = number;
    if (key == "vy_amp") m.vy_amp = number;
    if (key == "period") m.period = number;
    if (key == "rotation") m.rotation = number;
    if (key == "zoom") m.zoom = number;
    if (key == "cx") m.cx = number;
    if (key == "cy") m.cy = number;
    if (key == "speed") m.speed = number;
    if (key == "direction") m.direction = number;
    if (key == "rest" || key == "turn") {
      if (number < (key == "rest" ? 0 : 1) || number != std::floor(number)) {
        error = key + " must be a whole number of frames";
        return false;
      }
      (key == "rest" ? m.rest : m.turn) = static_cast<int>(number);
    }
  }
  if (camera.step_frame < 0 && fields.count("step_contrast")) {
    error = "step_contrast needs step_frame";
    return false;
  }
  if (camera.gain_frame < 0 && fields.count("gain")) {
    error = "gain needs gain_frame";
    return false;
  }
  if (camera.motion.period <= 0 || camera.motion.zoom <= 0) {
    error = "period and zoom must be positive";
    return false;
  }
  return true;
}

bool parse_event(const std::string& value, SceneEvent& event, std::string& error) {
  std::istringstream stream(value);
  stream >> event.kind;
  std::string rest;
  std::getline(stream, rest);
  std::map<std::string, std::string> fields;
  if (!split_fields(rest, fields, error)) return false;
  static const std::map<std::string, std::set<std::string>> kFields = {
      {"short", {"rows"}},      {"lost", {"rows", "until"}},
      {"long_frame", {}},       {"long_line", {}},
      {"short_line", {"row", "length"}}, {"no_frame", {}},
      {"untriggered", {}},
  };
  auto kind = kFields.find(event.kind);
  if (kind == kFields.end()) {
    error = "unknown event '" + event.kind + "'";
    return false;
  }
  long long number = 0;
  if (!take_integer(fields, "camera", number, true, error)) return false;
  event.camera = static_cast<int>(number);
  if (!take_integer(fields, "frame", number, true, error)) return false;
  event.frame = static_cast<int>(number);
  for (const std::string& key : kind->second) {
    if (!take_integer(fields, key, number, true, error)) return false;
    if (key == "rows") event.rows = static_cast<int>(number);
    if (key == "until") event.until = static_cast<int>(number);
    if (key == "row") event.row = static_cast<int>(number);
    if (key == "length") event.length = static_cast<int>(number);
  }
  if (!fields.empty()) {
    error = "unknown field '" + fields.begin()->first + "' in event " + event.kind;
    return false;
  }
  if (event.camera < 0 || event.camera >= kCameras || event.frame < 0) {
    error = "event camera or frame out of range";
    return false;
  }
  if ((event.kind == "short" && (event.rows < 0 || event.rows >= kHeight)) ||
      (event.kind == "lost" && (event.rows < 0 || event.rows >= kHeight || event.until <= event.frame)) ||
      (event.kind == "short_line" &&
       (event.row < 0 || event.row >= kHeight || event.length < 1 || event.length > kWidth))) {
    error = "event " + event.kind + " has a field out of range";
    return false;
  }
  return true;
}

bool parse_write(const std::string& value, RegisterWrite& write, std::string& error) {
  std::map<std::string, std::string> fields;
  if (!split_fields(value, fields, error)) return false;
  long long number = 0;
  if (!take_integer(fields, "frame", number, true, error)) return false;
  write.frame = static_cast<int>(number);
  auto reg = fields.find("register");
  if (reg == fields.end()) {
    error = "missing field 'register'";
    return false;
  }
  if (!register_address(reg->second, write.address)) {
    long long address = 0;
    if (!parse_integer(reg->second, address)) {
      error = "unknown register '" + reg->second + "'";
      return false;
    }
    write.address = static_cast<uint32_t>(address);
  }
  fields.erase(reg);
  if (!take_integer(fields, "value", number, true, error)) return false;
  write.value = static_cast<uint32_t>(number);
  if (!fields.empty()) {
    error = "unknown field '" + fields.begin()->first + "' in write";
    return false;
  }
  return true;
}

bool parse_object(const std::string& value, int& camera, SceneObject& object, std::string& error) {
  std::map<std::string, std::string> fields;
  if (!split_fields(value, fields, error)) return false;
  long long number = 0;
  if (!take_integer(fields, "camera", number, true, error)) return false;
  camera = static_cast<int>(number);
  if (camera < 0 || camera >= kCameras) {
    error = "object camera out of range";
    return false;
  }
  auto text = [&](const std::string& key, std::string& out, const std::set<std::string>& allowed) {
    auto it = fields.find(key);
    if (it == fields.end()) return true;
    if (!allowed.count(it->second)) {
      error = "unknown " + key + " '" + it->second + "'";
      return false;
    }
    out = it->second;
    fields.erase(it);
    return true;
  };
  if (!text("shape", object.shape, {"rectangle", "disc"}) ||
      !text("texture", object.texture, {"flat", "procedural"}))
    return false;
  if (fields.count("seed")) {
    if (!take_integer(fields, "seed", number, true, error)) return false;
    object.seed = static_cast<uint64_t>(number);
  }
  std::set<std::string> required = {"x", "y"};
  if (object.shape == "rectangle") {
    required.insert({"width", "height"});
  } else {
    required.insert("diameter");
  }
  std::set<std::string> optional = {"vx", "vy"};
  if (object.texture == "flat") optional.insert("value");
  for (const auto& field : fields) {
    if (!required.count(field.first) && !optional.count(field.first)) {
      error = "field '" + field.first + "' does not apply to a " + object.texture + " " + object.shape;
      return false;
    }
    double number = 0;
    if (!parse_number(field.second, number)) {
      error = "bad number for '" + field.first + "'";
      return false;
    }
    const std::string& key = field.first;
    if (key == "x") object.x = number;
    if (key == "y") object.y = number;
    if (key == "vx") object.vx = number;
    if (key == "vy") object.vy = number;
    if (key == "value") object.value = number;
    if (key == "width" || key == "diameter") object.width = number;
    if (key == "height" || key == "diameter") object.height = number;
  }
  for (const std::string& key : required) {
    if (!fields.count(key)) {
      error = "missing field '" + key + "'";
      return false;
    }
  }
  if (object.width < 1 || object.height < 1 || object.width > kWidth || object.height > kHeight ||
      object.value < 0 || object.value > 1) {
    error = "object size or value out of range";
    return false;
  }
  return true;
}

}  // namespace

bool register_address(const std::string& name, uint32_t& address) {
  for (const RegisterEntry& entry : kRegisters) {
    if (name == entry.name) {
      address = entry.address;
      return true;
    }
  }
  return false;
}

const char* register_name(uint32_t address) {
  for (const RegisterEntry& entry : kRegisters)
    if (entry.address == address) return entry.name;
  return "unmapped";
}

bool parse_scene(const std::string& text, Scene& scene, std::string& error) {
  scene = Scene();
  std::istringstream stream(text);
  std::string line;
  int number = 0;
  double default_noise = 0;
  bool noise_set[kCameras] = {false, false, false, false};
  bool camera_seen[kCameras] = {false, false, false, false};
  while (std::getline(stream, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line = line.substr(0, hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equal = line.find('=');
    if (equal == std::string::npos) {
      error = "line " + std::to_string(number) + ": expected key = value";
      return false;
    }
    std::string key = trim(line.substr(0, equal));
    std::string value = trim(line.substr(equal + 1));
    std::string problem;
    if (key == "size") {
      int width = 0, height = 0;
      char tail = 0;
      if (std::sscanf(value.c_str(), "%dx%d%c", &width, &height, &tail) != 2 || width < 64 ||
          height < 64) {
        problem = "bad size";
      }
      scene.width = width;
      scene.height = height;
    } else if (key == "frames") {
      long long frames = 0;
      if (!parse_integer(value, frames) || frames < 1 || frames > 100000) problem = "bad frame count";
      scene.frames = static_cast<int>(frames);
    } else if (key == "noise") {
      if (!parse_number(value, default_noise) || default_noise < 0) problem = "bad noise";
    } else if (key.size() == 7 && key.compare(0, 6, "camera") == 0 && key[6] >= '0' && key[6] <= '3') {
      int camera = key[6] - '0';
      camera_seen[camera] = true;
      parse_camera(value, scene.camera[camera], noise_set[camera], problem);
    } else if (key == "event") {
      SceneEvent event;
      if (parse_event(value, event, problem)) scene.events.push_back(event);
    } else if (key == "write") {
      RegisterWrite write;
      if (parse_write(value, write, problem)) scene.writes.push_back(write);
    } else if (key == "object") {
      int camera = 0;
      SceneObject object;
      if (parse_object(value, camera, object, problem)) {
        if (scene.camera[camera].objects.size() >= kMaxObjects)
          problem = "more than " + std::to_string(kMaxObjects) + " objects";
        else
          scene.camera[camera].objects.push_back(object);
      }
    } else {
      problem = "unknown key '" + key + "'";
    }
    if (!problem.empty()) {
      error = "line " + std::to_string(number) + ": " + problem;
      return false;
    }
  }
  for (int c = 0; c < kCameras; ++c) {
    if (!camera_seen[c]) {
      error = "camera" + std::to_string(c) + " is not described";
      return false;
    }
    if (!noise_set[c]) scene.camera[c].noise = default_noise;
  }
  return true;
}

bool load_scene(const std::string& path, Scene& scene, std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  std::stringstream text;
  text << file.rdbuf();
  if (!parse_scene(text.str(), scene, error)) {
    error = path + ": " + error;
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Camera motion
// ----------------------------------------------------------------------------

double turn_profile(const Motion& motion, int i) {
  int back = 2 * motion.rest + motion.turn;
  double sign = 1.0;
  int k = i - motion.rest;
  if (i >= back) {
    sign = -1.0;
    k = i - back;
  }
  if (k < 0 || k >= motion.turn) return 0.0;
  double s = std::sin(M_PI * k / motion.turn);
  return sign * s * s;
}

Affine camera_transform(const Scene& scene, int camera, int frame) {
  const CameraScene& cam = scene.camera[camera];
  const Motion& m = cam.motion;
  Random offset_random(cam.seed * 7919 + 17);
  double origin_x = offset_random.uniform(0, Texture::kPeriod);
  double origin_y = offset_random.uniform(0, Texture::kPeriod);

  // A head turn moves the image by speed x profile along its direction and
  // rotates it about (cx, cy). The step is taken through the map of the
  // later frame, so the image motion keeps its direction while it rotates.
  if (m.type == "turn") {
    double angle = 0, shift_x = 0, shift_y = 0;
    double ux = std::cos(m.direction * M_PI / 180.0);
    double uy = std::sin(m.direction * M_PI / 180.0);
    for (int i = 0; i < frame; ++i) {
      double profile = turn_profile(m, i);
      angle -= profile * m.rotation * M_PI / 180.0;
      double step = profile * m.speed;
      shift_x += step * (std::cos(angle) * ux - std::sin(angle) * uy);
      shift_y += step * (std::sin(angle) * ux + std::cos(angle) * uy);
    }
    Affine map;
    map.a11 = std::cos(angle);
    map.a12 = -std::sin(angle);
    map.a21 = std::sin(angle);
    map.a22 = std::cos(angle);
    map.bx = origin_x + m.cx - shift_x - (map.a11 * m.cx + map.a12 * m.cy);
    map.by = origin_y + m.cy - shift_y - (map.a21 * m.cx + map.a22 * m.cy);
    return map;
  }

  // Content moves by v(i) between frames i and i + 1
  double shift_x = 0, shift_y = 0;
  for (int i = 0; i < frame; ++i) {
    double phase = 2.0 * M_PI * i / m.period;
    shift_x += m.vx + m.vx_amp * std::sin(phase);
    shift_y += m.vy + m.vy_amp * std::sin(phase);
  }
  double angle = -frame * m.rotation * M_PI / 180.0;
  double scale = std::pow(m.zoom, -frame);
  Affine map;
  map.a11 = scale * std::cos(angle);
  map.a12 = -scale * std::sin(angle);
  map.a21 = scale * std::sin(angle);
  map.a22 = scale * std::cos(angle);
  map.bx = origin_x + m.cx - shift_x - (map.a11 * m.cx + map.a12 * m.cy);
  map.by = origin_y + m.cy - shift_y - (map.a21 * m.cx + map.a22 * m.cy);
  return map;
}

void map_point(const Affine& from, const Affine& to, double x, double y, double& out_x,
               double& out_y) {
  double tx = from.a11 * x + from.a12 * y + from.bx - to.bx;
  double ty = from.a21 * x + from.a22 * y + from.by - to.by;
  double det = to.a11 * to.a22 - to.a12 * to.a21;
  out_x = (to.a22 * tx - to.a12 * ty) / det;
  out_y = (-to.a21 * tx + to.a11 * ty) / det;
}

// ----------------------------------------------------------------------------
// Object motion
// ----------------------------------------------------------------------------

namespace {

double object_reach(const SceneObject& object) {
  double half_x = 0.5 * object.width;
  double half_y = 0.5 * object.height;
  return object.shape == "disc" ? half_x : std::sqrt(half_x * half_x + half_y * half_y);
}

// Wraps a centre coordinate once the object is a margin beyond the image,
// so the jump is never seen by a track window
double wrap_centre(double position, double speed, double reach, int size) {
  double low = -reach - std::fabs(speed) - 16.0;
  double span = size - 2.0 * low;
  return low + std::fmod(std::fmod(position - low, span) + span, span);
}

}  // namespace

void object_centre(const SceneObject& object, int frame, double& x, double& y) {
  double reach = object_reach(object);
  x = wrap_centre(object.x + object.vx * frame, object.vx, reach, kWidth);
  y = wrap_centre(object.y + object.vy * frame, object.vy, reach, kHeight);
}

Affine layer_transform(const Scene& scene, int camera, int layer, int frame) {
  if (layer == 0) return camera_transform(scene, camera, frame);
  const SceneObject& object = scene.camera[camera].objects[layer - 1];
  Random origin(object.seed * 6151 + 29);
  double x = 0, y = 0;
  object_centre(object, frame, x, y);
  Affine map;
  map.bx = origin.uniform(0, Texture::kPeriod) - x;
  map.by = origin.uniform(0, Texture::kPeriod) - y;
  return map;
}

// ----------------------------------------------------------------------------
// Texture
// ----------------------------------------------------------------------------

namespace {

struct Shape {
  int kind = 0;  // 0 rectangle, 1 disc, 2 line
  double x = 0, y = 0;
  double half_u = 0, half_v = 0;
  double cos_a = 1, sin_a = 0;
  double x2 = 0, y2 = 0, width = 0;
  double value = 0;
  double reach = 0;
};

bool inside(const Shape& s, double px, double py) {
  double dx = px - s.x;
  double dy = py - s.y;
  if (s.kind == 0) {
    double u = dx * s.cos_a + dy * s.sin_a;
    double v = -dx * s.sin_a + dy * s.cos_a;
    return std::fabs(u) <= s.half_u && std::fabs(v) <= s.half_v;
  }
  if (s.kind == 1) return dx * dx + dy * dy <= s.half_u * s.half_u;
  double lx = s.x2 - s.x;
  double ly = s.y2 - s.y;
  double t = (dx * lx + dy * ly) / (lx * lx + ly * ly);
  t = t < 0 ? 0 : (t > 1 ? 1 : t);
  double ex = dx - t * lx;
  double ey = dy - t * ly;
  return ex * ex + ey * ey <= 0.25 * s.width * s.width;
}

}  // namespace

void Texture::build(uint64_t seed) {
  Random random(seed * 1000003 + 5);
  texels_.assign(static_cast<size_t>(size_) * size_, 0.0f);

  // Smooth background, periodic over the texture
  double fx[3], fy[3], phase[3], amp[3];
  for (int k = 0; k < 3; ++k) {
    fx[k] = 2.0 * M_PI * (1 + static_cast<int>(random.uniform(0, 4))) / kPeriod;
    fy[k] = 2.0 * M_PI * (1 + static_cast<int>(random.uniform(0, 4))) / kPeriod;
    phase[k] = random.uniform(0, 2 * M_PI);
    amp[k] = random.uniform(0.03, 0.08);
  }
  for (int j = 0; j < size_; ++j) {
    for (int i = 0; i < size_; ++i) {
      double x = (i + 0.5) / kScale;
      double y = (j + 0.5) / kScale;
      double value = 0.5;
      for (int k = 0; k < 3; ++k) value += amp[k] * std::sin(fx[k] * x + fy[k] * y + phase[k]);
      texels_[static_cast<size_t>(j) * size_ + i] = static_cast<float>(value);
    }
  }

  // Opaque shapes at several scales, painted large to small
  std::vector<Shape> shapes;
  auto add_rectangles = [&](int count, double low, double high, bool rotate) {
    for (int n = 0; n < count; ++n) {
      Shape s;
      s.kind = 0;
      s.x = random.uniform(0, kPeriod);
      s.y = random.uniform(0, kPeriod);
      s.half_u = 0.5 * random.uniform(low, high);
      s.half_v = 0.5 * random.uniform(low, high);
      double angle = rotate && random.uniform() < 0.5 ? random.uniform(0, M_PI) : 0.0;
      s.cos_a = std::cos(angle);
      s.sin_a = std::sin(angle);
      s.value = random.uniform(0.05, 0.95);
      s.reach = std::sqrt(s.half_u * s.half_u + s.half_v * s.half_v);
      shapes.push_back(s);
    }
  };
  auto add_discs = [&](int count, double low, double high) {
    for (int n = 0; n < count; ++n) {
      Shape s;
      s.kind = 1;
      s.x = random.uniform(0, kPeriod);
      s.y = random.uniform(0, kPeriod);
      s.half_u = random.uniform(low, high);
      s.value = random.uniform(0.05, 0.95);
      s.reach = s.half_u;
      shapes.push_back(s);
    }
  };
  auto add_lines = [&](int count) {
    for (int n = 0; n < count; ++n) {
      Shape s;
      s.kind = 2;
      s.x = random.uniform(0, kPeriod);
      s.y = random.uniform(0, kPeriod);
      double length = random.uniform(30, 160);
      double angle = random.uniform(0, 2 * M_PI);
      s.x2 = s.x + length * std::cos(angle);
      s.y2 = s.y + length * std::sin(angle);
      s.width = random.uniform(1.5, 4.0);
      s.value = random.uniform(0.05, 0.95);
      s.reach = length + s.width;
      shapes.push_back(s);
    }
  };
  add_rectangles(140, 60, 200, true);
  add_discs(150, 15, 40);
  add_rectangles(900, 12, 50, true);
  add_lines(300);
  add_discs(500, 3, 12);
  add_rectangles(2200, 4, 12, false);

  for (const Shape& s : shapes) {
    double min_x, max_x, min_y, max_y;
    if (s.kind == 2) {
      min_x = std::min(s.x, s.x2) - s.width;
      max_x = std::max(s.x, s.x2) + s.width;
      min_y = std::min(s.y, s.y2) - s.width;
      max_y = std::max(s.y, s.y2) + s.width;
    } else {
      min_x = s.x - s.reach;
      max_x = s.x + s.reach;
      min_y = s.y - s.reach;
      max_y = s.y + s.reach;
    }
    int i0 = static_cast<int>(std::floor(min_x * kScale)) - 1;
    int i1 = static_cast<int>(std::ceil(max_x * kScale)) + 1;
    int j0 = static_cast<int>(std::floor(min_y * kScale)) - 1;
    int j1 = static_cast<int>(std::ceil(max_y * kScale)) + 1;
    for (int j = j0; j <= j1; ++j) {
      int wj = ((j % size_) + size_) % size_;
      for (int i = i0; i <= i1; ++i) {
        int covered = 0;
        for (int sj = 0; sj < 2; ++sj)
          for (int si = 0; si < 2; ++si)
            covered += inside(s, (i + 0.25 + 0.5 * si) / kScale, (j + 0.25 + 0.5 * sj) / kScale);
        if (!covered) continue;
        int wi = ((i % size_) + size_) % size_;
        float& texel = texels_[static_cast<size_t>(wj) * size_ + wi];
        double alpha = covered / 4.0;
        texel = static_cast<float>((1 - alpha) * texel + alpha * s.value);
      }
    }
  }

  // Soft blobs on top
  for (int n = 0; n < 400; ++n) {
    double x = random.uniform(0, kPeriod);
    double y = random.uniform(0, kPeriod);
    double sigma = random.uniform(2.5, 8.0);
    double amplitude = random.uniform(-0.25, 0.25);
    int reach = static_cast<int>(3 * sigma * kScale) + 1;
    int ci = static_cast<int>(x * kScale);
    int cj = static_cast<int>(y * kScale);
    for (int j = cj - reach; j <= cj + reach; ++j) {
      int wj = ((j % size_) + size_) % size_;
      for (int i = ci - reach; i <= ci + reach; ++i) {
        int wi = ((i % size_) + size_) % size_;
        double dx = (i + 0.5) / kScale - x;
        double dy = (j + 0.5) / kScale - y;
        texels_[static_cast<size_t>(wj) * size_ + wi] +=
            static_cast<float>(amplitude * std::exp(-(dx * dx + dy * dy) / (2 * sigma * sigma)));
      }
    }
  }
}

double Texture::sample(double x, double y) const {
  double u = x * kScale - 0.5;
  double v = y * kScale - 0.5;
  double fu = std::floor(u);
  double fv = std::floor(v);
  double wu = u - fu;
  double wv = v - fv;
  long long iu = static_cast<long long>(fu);
  long long iv = static_cast<long long>(fv);
  int i0 = static_cast<int>(((iu % size_) + size_) % size_);
  int j0 = static_cast<int>(((iv % size_) + size_) % size_);
  int i1 = (i0 + 1) % size_;
  int j1 = (j0 + 1) % size_;
  const float* row0 = &texels_[static_cast<size_t>(j0) * size_];
  const float* row1 = &texels_[static_cast<size_t>(j1) * size_];
  double top = row0[i0] + wu * (row0[i1] - row0[i0]);
  double bottom = row1[i0] + wu * (row1[i1] - row1[i0]);
  return top + wv * (bottom - top);
}

// ----------------------------------------------------------------------------
// Rendering
// ----------------------------------------------------------------------------

double cell_spot_pattern(double x, double y) {
  const double kSigma = 2.0;

  // Spot centres sit on pixel centres, so the Harris maximum is the centre
  // pixel itself. Grid row 11 uses row 471, the lowest candidate row.
  long long k = std::llround((x - 20.0) / 40.0);
  auto centre_row = [](long long g) { return g == 11 ? 471.0 : 40.0 * g + 39.0; };
  long long g = std::llround((y - 39.0) / 40.0);
  for (long long n = g - 1; n <= g + 1; n += 2)
    if (std::fabs(y - centre_row(n)) < std::fabs(y - centre_row(g))) g = n;

  double dx = x - (40.0 * k + 20.0);
  double dy = y - centre_row(g);
  double sign = (k + g) % 2 == 0 ? 1.0 : -1.0;
  return 0.5 + 0.5 * sign * std::exp(-(dx * dx + dy * dy) / (2.0 * kSigma * kSigma));
}

std::vector<Texture> build_object_textures(const CameraScene& camera) {
  std::vector<Texture> textures(camera.objects.size());
  for (size_t k = 0; k < camera.objects.size(); ++k)
    if (camera.objects[k].texture == "procedural") textures[k].build(camera.objects[k].seed);
  return textures;
}

Frame render_frame(const Scene& scene, const Texture& texture, int camera, int frame) {
  std::vector<Texture> objects = build_object_textures(scene.camera[camera]);
  return render_frame(scene, texture, objects, camera, frame, nullptr);
}

Frame render_frame(const Scene& scene, const Texture& texture, const std::vector<Texture>& objects, int camera,
                   int frame, std::vector<uint8_t>* layers) {
  Frame out = make_frame(scene.width, scene.height);
  const CameraScene& cam = scene.camera[camera];
  Affine map = camera_transform(scene, camera, frame);
  Affine first = camera_transform(scene, camera, 0);
  bool cells = cam.texture == "cells";
  double contrast = cam.step_frame >= 0 && frame >= cam.step_frame ? cam.step_contrast : cam.contrast;
  Random noise(cam.seed * 2654435761ull + static_cast<uint64_t>(frame) * 97 + 3);
  double sigma = cam.noise;

  // Object placement of the frame, nearest first
  struct Placed {
    const SceneObject* object;
    const Texture* texture;
    Affine map;
    double x, y;
    int layer;
  };
  std::vector<Placed> placed;
  for (int k = static_cast<int>(cam.objects.size()) - 1; k >= 0; --k) {
    Placed p;
    p.object = &cam.objects[k];
    p.texture = &objects[k];
    p.map = layer_transform(scene, camera, k + 1, frame);
    object_centre(cam.objects[k], frame, p.x, p.y);
    p.layer = k + 1;
    placed.push_back(p);
  }
  auto front = [&](double px, double py) -> const Placed* {
    for (const Placed& p : placed) {
      double dx = px - p.x;
      double dy = py - p.y;
      const SceneObject& o = *p.object;
      bool hit = o.shape == "disc" ? 4 * (dx * dx + dy * dy) <= o.width * o.width
                                   : 2 * std::fabs(dx) <= o.width && 2 * std::fabs(dy) <= o.height;
      if (hit) return &p;
    }
    return nullptr;
  };
  if (layers) layers->assign(static_cast<size_t>(out.width) * out.height, 0);

  static const double kOffset[2] = {-0.25, 0.25};
  for (int y = 0; y < out.height; ++y) {
    for (int x = 0; x < out.width; ++x) {
      if (layers && !placed.empty()) {
        const Placed* top = front(x, y);
        (*layers)[static_cast<size_t>(y) * out.width + x] = static_cast<uint8_t>(top ? top->layer : 0);
      }
      double sum = 0;
      for (double oy : kOffset) {
        for (double ox : kOffset) {
          double px = x + ox;
          double py = y + oy;
          const Placed* top = placed.empty() ? nullptr : front(px, py);
          if (top) {
            sum += top->object->texture == "flat"
                       ? top->object->value
                       : top->texture->sample(px + top->map.bx, py + top->map.by);
          } else if (cells) {
            double x0 = 0, y0 = 0;
            map_point(map, first, px, py, x0, y0);
            sum += cell_spot_pattern(x0, y0);
          } else {
            sum += texture.sample(map.a11 * px + map.a12 * py + map.bx, map.a21 * px + map.a22 * py + map.by);
          }
        }
      }
      double value = 64.0 + 896.0 * (sum / 4.0);

      // Contrast about mid-scale; 1 leaves the value untouched
      if (contrast != 1.0) value = 512.0 + contrast * (value - 512.0);

      // Exposure gain about black
      if (frame == cam.gain_frame) value *= cam.gain;
      if (sigma > 0) value += sigma * noise.gaussian();
      long long level = std::llround(value);
      out.pixels[static_cast<size_t>(y) * out.width + x] =
          static_cast<uint16_t>(level < 0 ? 0 : (level > 1023 ? 1023 : level));
    }
  }
  return out;
}

}  // namespace pv
